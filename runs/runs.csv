run,commit,ways,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
01,dfb5e26,5,synthesis,,,,,,3451,21939,01_first_synthesis.rst
02,dfb5e26,5,detail_place,20.4,0,30.9,0.099,,4321,,02_first_placement.rst
03,69056ff,6,signoff,83.1,0,8.9,0,210,4992,32160,03_routed_six_ways.rst
04,69056ff,6,own_checks,,,,,,,32143,04_own_checks.rst
05,6350e49,6,signoff,130.0,0,8.4,0,0,4969,32143,05_power_grid.rst
06,e234de9,6,signoff,130.0,0,8.4,0,0,4969,32143,06_release_signoff.rst
07,7667b1b,6,signoff,105.3,0,2.5,0,0,4842,30455,07_frozen_base.rst
08,48d591d,6,signoff,105.3,0,2.8,0,0,4854,30547,08_eco.rst
09,d3e0f06,6,signoff,105.3,0,2.5,0,0,4842,30455,09_signoff_paths.rst
10,5366ac8,6,signoff,105.3,0,2.5,0,0,4842,30455,10_release_1_0_1.rst
11,c7c832a,6,signoff,105.3,0,2.5,0,0,4842,30455,11_release_1_0_2.rst
12,315c0d9,6,signoff,29.8,0,3.8,0,0,4597,26661,12_lp_revision.rst
13,73345ba,6,signoff,29.2,0,3.9,0,0,4609,26759,13_lp_eco_revision.rst
14,770ab24,6,signoff,30.9,0,6.0,0,0,4698,27416,14_fast_grade.rst
15,ee15c24,6,signoff,131.4,0,0.6,0,0,4929,29119,15_wide_revision.rst
16,44d76ea,6,signoff,90.4,0,0.5,,0,4929,29119,16_wide_eco_revision.rst
17,b2a228b,6,signoff,96.7,0,5.4,0,0,4779,29529,17_learn_port_reset.rst
18,015f2b6,6,signoff,29.4,0,6.1,0,0,4701,28028,18_fast_power.rst
