# Deliberate test bug for the integration check: the slow-tier write pin wr_wvalid moves from the
# east edge to the same height on the west edge, so the check must find it on the wrong edge.
/^  PIN wr_wvalid$/,/^  END wr_wvalid$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.084 \2 ;/
