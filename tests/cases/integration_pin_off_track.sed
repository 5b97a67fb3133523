# Deliberate test bug for the integration check: the north pin acc0_frame[0] moves along its edge
# to x = 100.022 um, half an M5 track off, so the check must find it off the top's tracks.
/^  PIN acc0_frame\[0\]$/,/^  END acc0_frame\[0\]$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  100.01 \1 100.034 \2 ;/
