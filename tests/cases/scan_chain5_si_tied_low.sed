s/\.SI(scan_in\[5\])/.SI(1'b0)/
