s/scan_in\[1\]/scan_in[@]/g
s/scan_in\[2\]/scan_in[1]/g
s/scan_in\[@\]/scan_in[2]/g
