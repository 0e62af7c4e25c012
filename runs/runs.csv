run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,record
place_base_1,detailed placement,0.039,0.000,-0.266,0,,1127183,49.5,72883,place_base_1.rst
place_base_2,detailed placement,0.016,0.000,-0.259,0,,1127517,49.5,72799,place_base_2.rst
place_base_3,detailed placement,0.112,0.000,-0.269,0,,1097656,49.7,69903,place_base_3.rst
cts_base_3,global route of the tree database (side session),-1.500,-18.600,-0.420,,,,,,cts_base_3.rst
