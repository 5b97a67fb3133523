# Deliberate test bug for the Liberty check: in the model's setup of acc0_frame[3] to clk for a rising
# input, the value at zero clock and input slew gains a leading 9 (-132.03 ps becomes -9132.03 ps), so
# the check must find the model off the block's timing.
/^    pin("acc0_frame\[3\]") {$/,/^    }$/{
  /timing_type : setup_rising;/,/fall_constraint/s/values("\(-\{0,1\}\)\([0-9]\)/values("\19\2/
}
