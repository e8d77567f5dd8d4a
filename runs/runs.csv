run,rtl_cells,registers,stage,wns_ns,tns_ns,hold_violations,overflow,drc,cell_area_um2,placed_cells,utilization_pct,record
stub_01,24775,4408,place,n/a,n/a,n/a,n/a,n/a,286440,n/a,41.3,place_01_first.rst
place_01,146780,18671,place,-0.27,-1.52,0,n/a,n/a,1407686,159424,53.3,place_01_first.rst
place_02,127775,18678,place,-2.25,-42.64,0,n/a,n/a,n/a,n/a,52.3,place_02_fences.rst
place_03,127775,18678,place,-2.20,-56.09,0,n/a,n/a,n/a,n/a,n/a,place_02_fences.rst
place_03r,127775,18678,place repair,-1.83,-29.62,0,n/a,n/a,n/a,n/a,n/a,place_02_fences.rst
place_04,127775,18678,place,-1.92,-18.30,0,n/a,n/a,n/a,n/a,n/a,place_02_fences.rst
place_05,73129,11360,place,-1.36,-10.67,0,n/a,n/a,761209,80236,46.3,place_03_wire_rc.rst
place_06,73129,11360,place,-0.13,-0.13,0,n/a,n/a,762056,80460,46.3,place_03_wire_rc.rst
place_06n,73129,11360,place,0.00,0.00,0,n/a,n/a,756842,79407,46.0,place_03_wire_rc.rst
place_07,73072,11388,place,-0.02,n/a,0,n/a,n/a,763308,80536,46.0,outline.rst
place_08,73072,11388,place,-0.16,-1.61,0,n/a,n/a,762777,80636,54.4,outline.rst
cts_01,73072,11388,cts,0.55,0.00,0,n/a,n/a,n/a,n/a,54.9,clock_01_trunk.rst
route_01,73072,11388,route,0.49,0.00,0,0,0,792194,82895,54.8,clock_01_trunk.rst
route_02,73072,11388,route,0.55,0.00,2,0,0,n/a,n/a,n/a,clock_01_trunk.rst
route_03,73072,11388,route,0.45,0.00,0,0,0,796241,82714,54.9,clock_01_trunk.rst
route_04,73072,11388,route,0.38,0.00,0,0,0,793674,82694,54.8,signoff_01.rst
route_05,73072,11388,route,0.36,0.00,0,0,0,793865,82705,54.8,signoff_01.rst
route_06,73072,11388,route,0.36,0.00,0,0,0,792269,82233,54.8,signoff_01.rst
route_07,73191,11384,route,0.37,0.00,0,0,0,n/a,n/a,n/a,clock_02_gated.rst
route_08,73191,11384,route,0.44,0.00,0,0,0,n/a,n/a,n/a,clock_02_gated.rst
route_09,73148,11384,route,0.09,0.00,0,0,0,793679,82627,54.8,signoff_02.rst
route_10,73564,11384,route,-0.07,n/a,0,0,0,n/a,n/a,55.0,speed_01.rst
route_11,92908,11400,route,0.45,0.00,0,0,0,924502,n/a,57.0,speed_01.rst
eco_02,93206,11403,eco,0.45,0.00,0,0,0,939655,104154,56.7,eco_02.rst
eco_03,92489,11403,metal,0.45,0.00,0,0,0,939655,104154,56.7,eco_03.rst
clock_04_ceiling,92489,11403,route,0.43,0.00,0,0,0,n/a,n/a,56.5,clock_04_budget.rst
spares_01,94803,11403,route,0.04,0.00,0,0,0,1009212,103931,56.3,spares_01.rst
int_01,94803,11403,route,n/a,n/a,n/a,0,0,n/a,n/a,n/a,layout_01_release_3.0.rst
int_02,94748,11403,route,n/a,n/a,n/a,0,0,n/a,n/a,n/a,layout_01_release_3.0.rst
int_03,94748,11403,route,0.22,0.00,0,0,0,n/a,n/a,n/a,layout_01_release_3.0.rst
int_04,94748,11403,route,0.41,0.00,0,0,0,940755,104029,56.7,layout_01_release_3.0.rst
int_05,94748,11403,route,0.30,0.00,0,0,0,937499,103223,56.7,signoff_06.rst
hold_01,94748,11403,route,n/a,n/a,0,0,0,940755,104029,56.7,hold_01_crossing_ff.rst
gate_01,94611,11506,route,0.29,0.00,0,0,0,n/a,n/a,n/a,layout_02_release_3.1.rst
gate_02,94611,11506,route,0.29,0.00,0,0,0,945194,104285,56.8,layout_02_release_3.1.rst
hold_02,94748,11403,route,n/a,n/a,0,0,0,937499,103223,56.7,hold_02_clock_core_ff.rst
outline_b,94611,11506,global route,-3.39,-95.37,n/a,6200,n/a,n/a,n/a,n/a,outline_compact.rst
outline_a,94611,11506,global route,-0.80,-4.40,n/a,1824,n/a,n/a,n/a,n/a,outline_compact.rst
outline_a1,94611,11506,global route,0.00,0.00,n/a,755,n/a,n/a,n/a,n/a,outline_compact.rst
outline_a2,94611,11506,global route,0.00,0.00,n/a,3496,n/a,n/a,n/a,n/a,outline_compact.rst
outline_a3,94611,11506,global route,0.00,0.00,n/a,326,n/a,n/a,n/a,n/a,outline_compact.rst
outline_a4,94611,11506,global route,0.00,0.00,n/a,556,n/a,n/a,n/a,n/a,outline_compact.rst
compact_01,94611,11506,route,0.08,0.00,0,0,0,n/a,n/a,n/a,layout_03_compact.rst
compact_02,94611,11506,route,0.37,0.00,0,0,0,n/a,n/a,69.0,layout_03_compact.rst
