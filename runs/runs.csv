run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_place_01,tfp_tile,placement,27.3,0.0,20.4,,,4492.5,30108
tile_place_02,tfp_tile,placement,129.3,0.0,20.4,,,4509.2,30068
top_place_01,tfp_top,placement,-223.9,-38511.6,19.2,,,19593.1,111399
top_place_02,tfp_top,placement,22.3,0.0,25.6,,,19785.7,113391
top_place_03,tfp_top,placement,-54.5,-309.1,25.3,,,19688.3,112692
tile_vt_trial_01,tfp_tile,placement (Vt trial),0.0,0.0,20.4,,,4509.2,30068
top_place_04,tfp_top,placement,52.3,0.0,26.4,,,10815.7,61359
top_place_04_fenced,tfp_top,placement,50.5,0.0,25.8,,,10797.6,60715
sizing_01,block,synthesis and placement,,,,,,,421531
tile_cts_01,tfp_tile,clock tree,48.2,0.0,10.0,,,4684.8,31422
tile_route_01,tfp_tile,routing,73.1,0.0,7.8,0,0,4731.0,31871
tile_signoff_01,tfp_tile,sign-off,73.7,0.0,7.8,0,0,4731.0,31871
tile_signoff_02,tfp_tile,sign-off (PASS),73.7,0.0,7.8,0,0,4731.0,31871
top_cts_01,tfp_top,clock tree,9.5,0.0,8.8,,,10991.1,66579
top_route_01,tfp_top,routing,29.6,0.0,7.1,0,0,11479.8,72130
top_route_02,tfp_top,global route (failed),-13.2,-13.2,9.9,7509,,12304.2,77744
top_signoff_01,tfp_top,sign-off (FAIL; partial),-528.6,-404300.0,-48.3,0,0,11479.8,72130
top_route_03,tfp_top,routing,36.4,0.0,5.0,0,0,11748.0,74766
tile_signoff_03,tfp_tile,sign-off (PASS),73.7,0.0,7.8,0,0,4731.0,31871
top_eco_01,tfp_top,ECO (scan enable tree),36.2,0.0,5.1,0,0,11748.3,74770
top_signoff_02,tfp_top,sign-off (FAIL: ir; clocks),41.3,0.0,5.5,0,0,11748.3,74750
tile_vt_eco_01,tfp_tile,ECO (Vt recovery),23.0,0.0,7.7,,,4731.0,31871
tile_signoff_04,tfp_tile,sign-off (PASS),73.7,0.0,7.8,0,0,4731.0,31871
top_route_04,tfp_top,ECO (grid; SRAM clocks; axi_clk balance),3.5,0.0,9.0,0,0,11503.3,71325
top_ir_03,tfp_top,sign-off ir only (drop 1.23% / 1.23%),,,,,,11503.3,71325
signoff_make_01,tfp_tile,sign-off (PASS; make signoff),73.7,0.0,7.8,0,0,4731.0,31871
signoff_make_01,tfp_top,sign-off (PASS; make signoff),19.1,0.0,7.9,0,0,11503.3,71325
tile_vt_eco_02,tfp_tile,ECO (Vt recovery at 3 ps),3.0,0.0,7.6,,,4731.0,31871
top_vt_eco_01,tfp_top,ECO (Vt recovery; flat FAIL -8.4 in tiles),3.0,0.0,8.7,,,11503.3,71325
tile_vt_eco_03,tfp_tile,ECO (Vt recovery at 15 ps),15.0,0.0,7.7,,,4731.0,31871
top_vt_eco_02,tfp_top,ECO (Vt recovery; flat FAIL -8.0 into tiles),3.0,0.0,8.7,,,11503.3,71325
tile_eco_signoff_01,tfp_tile_eco,sign-off (PASS),17.6,0.0,7.7,0,0,4731.0,31871
top_vt_eco_03,tfp_top,ECO (Vt recovery; flat PASS +0.7),5.0,0.0,8.7,,,11503.3,71325
top_eco_signoff_01,tfp_top_eco,sign-off (FAIL: slack -2.1 ps),-2.1,-3.0,7.7,0,0,11503.3,71325
top_vt_eco_04,tfp_top,ECO (Vt recovery at 9 ps; sign-off slack -0.9),9.0,0.0,8.7,,,11503.3,71325
release_01,tfp_tile,release (PASS; make release at d17e481),73.7,0.0,7.8,0,0,4731.0,31871
release_01,tfp_tile_eco,release (PASS; make release at d17e481),13.7,0.0,7.6,0,0,4731.0,31871
release_01,tfp_top,release (PASS; make release at d17e481),19.1,0.0,7.9,0,0,11503.3,71325
release_01,tfp_top_eco,release (PASS; make release at d17e481),9.0,0.0,7.7,0,0,11503.3,71325
top_route_05,tfp_top,ECO stage (release 1.1 clock structure and scan order),12.9,0.0,8.9,,0,11765.0,63295
top_vt_eco_06,tfp_top,ECO (Vt recovery of the release 1.1 top at 9 ps),9.0,0.0,7.7,,,11765.0,63295
top_relayout_01,tfp_top,ECO stage (top from synthesis after the RTL mend),14.3,0.0,10.1,3,0,11967.3,63397
top_relayout_01,tfp_top_eco,ECO (Vt recovery of that top at 9 ps),9.0,0.0,9.8,,,11967.3,63397
top_eco_signoff_02,tfp_top_eco,sign-off (FAIL: slew at 41 scan enable pins; stopped at 4273 s),6.1,0.0,9.8,0,0,11967.3,63397
top_eco_signoff_02,tfp_top_eco,ECO (Vt recovery again with limits counted with the port cases lifted),9.0,0.0,9.8,,,11967.3,63397
top_eco_signoff_02,tfp_top_eco,sign-off (OPEN: only the two clock goals),6.1,0.0,9.8,0,0,11966.7,63397
