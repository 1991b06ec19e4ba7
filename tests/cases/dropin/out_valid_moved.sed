/^  PIN out_valid$/,/^  END out_valid$/s/RECT 260.412 \([0-9.]*\) 260.496/RECT 260.412 0.096 260.496/
