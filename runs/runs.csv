run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
layout-01,detailed placement,-0.047,-0.594,,,,16329,layout_01_core_size.rst
layout-02,detailed placement,-0.012,-0.038,,,,16326,layout_01_core_size.rst
layout-03,detailed placement,0.027,0.000,0.010,,,16279,layout_02_setup_repair.rst
layout-04,detailed placement,0.028,0.000,0.028,,,16298,layout_03_pivot_floor.rst
layout-05,detailed placement,0.033,0.000,0.023,,,16541,layout_06_placed_timing.rst
layout-06,detailed placement,0.047,0.000,0.020,,,16669,layout_06_placed_timing.rst
