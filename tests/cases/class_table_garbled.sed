# Cut the worst slack off the copy control's row of a class table
s/^\(D: copy control  *[0-9][0-9 ]*\) -*[0-9.]*$/\1 n\/a/
