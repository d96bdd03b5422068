run,level,netlist_cells,change,stage,wns_ps,tns_ps,hold_ps,overflow_edges,drc,area_um2,cells,signoff_setup_ps,signoff_hold_ps
4,dtu_handler,18014,first run on the handler netlist,place,77.1,0,,,,8145,,,
5,dtu_handler,18014,scan enable tree built by script,place,74.7,0,-2.2,,,,,,
6,dtu_handler,18014,walk engine area kept sparse,place,90.2,0,-5.1,,,8222,,,
5c,dtu_handler,18014,clock tree on run 5,cts,31.6,,-14.6,,,,,,
7,dtu_handler,18335,new netlist as run 6,place,89.4,0,,,,8221,,,
7c,dtu_handler,18335,clock tree on run 7 and nearest leaf,cts,30.5,,6.2,,,,,,
8,dtu_handler,18349,flow SDC with free test ports; walk bound; chains by leaf; SRAM one buffer up,final,70.2,0,13.3,7,0,8551,24951,111.1,12.5
9,dtu_handler,20318,NUM_SLOTS 8; tree skew bounded to 50 ps,cts,32.6,0,20.0,,,,,,
10,dtu_handler,20318,SRAM clock net chosen by timing,cts,20.8,0,20.0,,,,,,
11,dtu_handler,20318,run 10 routed with views,final,58.3,0,14.9,3,0,9334,28575,113.3,16.3
12,dtu_handler,20318,sparse strips in front of SRAM pins (dropped),route,,0,,5,0,,,,
13,dtu_handler,20318,PLACE_DENSITY 0.54 (dropped),route,,0,,4,0,,,,
14,dtu_handler,20318,global route adjustment 0.20 on M3 and M5 (dropped),final,46.7,0,,2,0,,,,
15,dtu_handler,20318,pins kept 6 um from SRAM pin edges (dropped),final,47.9,0,,3,0,,,,
16,dtu_handler,20318,run 11 with delay cells taken as port buffers in the chain stitch,final,56.1,0,16.4,9,0,9327,28561,95.2,15.7
17,dtu_handler,20318,run 16 with dense M5 straps over the address queue,final,42.0,0,15.6,5,0,9263,27752,55.5,14.8
18,dtu_handler,20318,run 17 with the barred cells kept out of the floorplan and placement stages,final,56.3,0,14.0,12,0,9412,28956,145.7,8.1
24,dtu_top,39278,top run 21 again with the slave and its crossing guided below H0,route,-153.9,-1083.1,10.0,,16281,11723,78643,-66.7,-7.3
25,dtu_top,39278,slave keeps its slot multiplexer; buffers below H0 request pins and on ports that meet logic,grt,-134.5,-1187.0,10.0,6587,,,,,
26,dtu_top,39278,host port claims the gates in front of its output pins; detailed routing bounded at ten rounds,route,-172.3,-1719.8,-131.0,3071,1645,12288,86684,-102.0,-129.8
19,dtu_handler,20271,reset bypass rebuilt as an OR (RTL of dtu_reset_sync),final,38.4,0,,14,0,,28173,64.5,17.7
20,dtu_handler,20460,checkpoint entries checked against the counts (RTL of dtu_handler),final,60.3,0,,,0,4644,,80.7,16.0
21,dtu_handler,20460,run 20 with a BUFx16f on the net that clocks each SRAM,final,,0,,,0,4651,28997,46.4,11.3
27,dtu_top,39361,pins clear of the notch; core inset; port buffers; faster tree; scan_in setup false in func,route,-132.8,-457.2,2.9,1857,168,,,,
28,dtu_top,39361,scan_out setup false in func; hold repair to 30%; each lane on an M7 track (dropped),route,3.9,0,10.0,2939,13963,,,,
29,dtu_top,39361,run 28 without the track assignment; handler run 21,route,41.6,0,10.0,2517,13476,,,,
30,dtu_top,39361,300 crossings in the channel beside H0 (dropped),route,28.4,0,10.1,5625,13096,,,,
31,dtu_top,39361,run 30 with M7 over H0 kept a third back in global routing (dropped),grt,,,,21182,,,,,
32,dtu_top,39361,each lane's buffers locked on its own M7 track over H0,route,61.4,0,10.0,998,115,,,,
33,dtu_top,39361,last M4 and M6 tracks outside the handlers' edges obstructed (dropped),route,20.1,0,10.3,955,154,,,,
34,dtu_top,39361,strips' straps stopped 1 um short of the handlers,final,29.3,0,10.1,871,0,,,,
35,dtu_top,39361,BUFx8 drivers on the climbs over H0; BUFx10 column branches; slew repaired to 80% of the limit,final,3.8,0,10.1,862,0,,,,
36,dtu_top,39361,run 35 with the last row under the notch dropped,final,-10.1,0,10.1,1073,0,,,0.9,-7.5
38,dtu_top,39361,run 36 with slew repaired to 65% of the limit and hold to 18 ps,final,-10.0,0,8.7,1269,0,,,,
41,dtu_top,39361,run 40's settings (north strip two rows short of the notch; hold repaired to 18 ps) with slew repaired again after the chains' restitch,final,-106.3,-2405.2,-2.6,1147,0,,,,
42,dtu_top,39361,run 41 with a timing ECO on the routed top against extracted wires (setup and hold margins 10 ps),final,8.8,0,15.0,1147,0,,,-5.5,14.3
45,dtu_top,39361,run 42 with H7's leads on BUFx8; the ECO may size the kept buffers and aims setup 25 ps up,final,34.7,0,14.7,1056,0,,,,
46,dtu_top,39361,run 45 with the kept nets bounded in length before each routing step,final,30.0,0,10.5,360,0,,,13.0,-9.1
47,dtu_top,39361,run 46 with the ECO aiming hold 30 ps up and keeping 20% of the slew limit free,final,27.0,0,16.3,360,0,,,-12.3,-0.8
50,dtu_top,39361,column branches on BUFx16f; crossings 60 ps tighter in the layout; ECO setup 10 ps and hold 30 ps,final,14.8,0,20.8,360,0,,,-12.7,12.1
51,dtu_top,39361,run 50 with the ECO aiming setup 25 ps up (dropped: rounds undone),final,,,9.9,360,0,,,,
52,dtu_top,39332,resynthesized; reset bound to the outputs moved to the layout; late net derate 1.15 in the layout; kept wires over 200 ps freed,final,9.9,0,20.8,505,0,,,13.1,19.8
53,dtu_top,39332,run 52 freeing wires over 150 ps and keeping 30% of the slew limit (dropped),final,,,19.8,505,0,,,,
54,dtu_top,39332,run 52 with a BUFx8 lead below each handler pin that a column branch reaches at over 200 ps,final,5.3,0,20.8,505,0,,,,
55,dtu_top,39332,run 54 with the led branches driven by BUFx24,final,5.3,0,20.8,505,0,,,22.3,19.8
56,dtu_top,39332,host data pins within 50 um of the inside corner; host strip to 60 um past it,final,17.8,0,10.8,3,0,,,9.3,10.2
57,dtu_top,39332,run 56 with ECO margins of 25 ps setup and 10 ps hold in place of the late net derate and tighter crossings,final,41.7,0,10.1,7,0,,,,
58,dtu_top,39332,global route of run 57's tree with up to 60 rounds (trial),grt,,,,1,,,,,
59,dtu_top,39332,run 57 with 60 global-route rounds; crossings' outer wires off M2; ECO hold 20 ps,final,,0,17.5,0,0,,,,
60,dtu_top,39332,run 59's route with ECO hold 30 ps,final,21.9,0,7.8,0,0,,,15.2,6.1
61,dtu_handler,20394,ECO on run 21: zero-length skip (101 cells changed) with the new register on its nearest register's ungated leaf,eco,40.1,0,,,0,4661,29094,46.4,10.9
62,dtu_top,39332,spare cells at the top on today's handler; detailed routing held at about 10 900 markers (M7 shorts over H0) and was ended from outside in its fourth iteration,route,,,,4,10902,,,,
63,dtu_top,39332,run 60's route with today's handler views; ECO on the forecast's parasitics in four rounds (the last undone) with the constraints read on bare wires,eco,2.4,0,12.6,,0,156722,,2.4,12.6
64,dtu_top,39332,run 63 with the constraints read after the first extraction; repairs only where the forecast falls short; hold repair without padding,eco,15.0,0,10.0,,0,155568,,15.6,10.1
65,dtu_top,39332,run 64 with the handlers' clock pins as setup references beside the top's; flat timing met in all six sessions,eco,15.2,0,10.2,,0,155564,,16.3,10.3
66,dtu_handler,20456,spare cells after global placement (399 in 19 clusters) with each spare TIEHI on a net of its own,final,51.7,0,18.5,,0,4573,28307,51.7,18.5
67,dtu_handler,20390,metal-only ECO on run 66: the zero-length skip on 199 spares in three rounds (0 cells changed; 334 nets rerouted),eco,36.0,0,,,0,4573,28307,35.7,18.5
68,dtu_top,39332,spare cells with a scan flop in each cluster on today's handler (861 in 41 clusters; 20 um clear of the kept buffers); detailed routing held at about 13 400 M7 shorts over H0 and was stopped,route,,,,4,13386,,,,
69,dtu_top,39332,the same placement without spares; routed clean,route,,,,4,0,,,,
70,dtu_top,39332,spare cells without flops (820 in 41 clusters) with the flat reference of the port budgets; routed clean; the ECO on the forecast lost its first round (-58.9 to -172.5 ps) and was undone,eco,-58.9,,-9.1,,0,,,,
71,dtu_top,39332,run 70's route with the ECO on the router's extraction (setup margin 25 ps and then 60 ps); the forecast reads -38.0 ps on u_cfg_cdc to u_core_regs.access_rdata under its 1.25 ns bound,eco,-38.8,,8.7,,0,,,,
72,dtu_top,39332,run 70's route with the router's repair ahead of the rounds on the forecast (two rounds kept),eco,-0.9,,10.3,,0,,84822,,
73,dtu_top,39332,run 72's route with a round of pulled gates after the repair rounds (one AO21 moved from the south strip into the hub and six buffers taken out); signed off,eco,14.56,0,10.31,,0,13237,84816,14.49,10.33
74,dtu_top,39361,the host port's credit count that holds at 4095 and the handler views on sign-off's extraction; routed clean; the core reset climbs over H0 at x = 8 um and hw_valid stays 122 ps short on the forecast,eco,-121.65,-408.44,10.19,,0,,,,
75,dtu_top,39361,every crossing over H0 sorted over every lane by where it would climb; detailed routing stalled at 12233 markers (M7 shorts between leads and down crossings over H0),route,,,,1,12233,,,,
76,dtu_top,39361,each direction's crossings sorted over its own lanes; routed clean; the round of pulled gates gained 5.4 ps but left two pins over limits and was taken back,eco,3.96,,10.31,1,0,13625,90482,4.10,11.15
