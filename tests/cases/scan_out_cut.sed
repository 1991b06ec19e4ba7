/^ *output \[15:0\] scan_out;/a\
 wire scan_out_cut;
s/scan_out\[7\]/scan_out_cut/g
