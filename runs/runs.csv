run,commit,RTL,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,router DRC,area (um2)
r01,e1719ff,COLUMNS 6,placement,-0.141,-0.456,not judged,13372 (trial route),not run,1890679
r02,none (working tree between e1719ff and a4317ae),engine before the pipeline change,routed and GDS,+0.365 (sign-off +0.303),0,+0.085 (sign-off +0.043),0,0,2603400
r03,a4317ae,COLUMNS 7,placement,-0.643,see record,not judged,not run,not run,1969110
r04,e72c73c,COLUMNS 7 and one-hot FIFO read,placement,+0.220,0,not judged,not run,not run,1969110
r05,976e7a1,COLUMNS 7,routed (GDS by make gds),+0.431,0,+0.067,0,0,see record
r06,976e7a1,COLUMNS 7,sign-off of r05,setup met (sign-off),0,-0.0025 (fast corner scan input),0,0,see record
r07,8d26351,COLUMNS 7,routed (GDS by make gds),+0.181,0,+0.049,0,0,see r05
r08,83fc845,COLUMNS 7 (RTL frozen at 0e6d89f),whole sign-off of the routed GDS,+0.444 (sign-off +0.341),0,+0.048 (sign-off +0.063),0,0,2609700 (sign-off)
r09,5f6313d,COLUMNS 7 (RTL ba335fd after the engine review),whole sign-off stopped in DRC; routed check failed,+0.260 (sign-off +0.096),0,-0.023 alone at the fast corner (sign-off +0.068),1 track on 1 gcell edge (free tracks),0 (one Metal1 ring),see record
r10,d86d43c,COLUMNS 7 (RTL ba335fd),whole sign-off of the routed GDS,+0.260 (sign-off +0.095),0,+0.055 (sign-off +0.081),1 track on 1 gcell edge (free tracks),0,2652685 (sign-off)
r11,7c920d4 (layout of 01cc6f9),COLUMNS 7 (RTL ba335fd),release: whole sign-off at the release bars,+0.440 (sign-off +0.385),0,+0.034 (sign-off +0.092),5 tracks on 5 gcell edges (free tracks),0,2635245 (sign-off)
r12,754fb2f to 2448b8d (grid study),COLUMNS 7 (RTL ba335fd),routed and cost-pass power runs of four grids,+0.089 to +0.440,0,+0.034 to +0.125,1 to 29 gcell edges (free tracks),0,see record
r13,d6b5716,COLUMNS 7 (RTL ba335fd),record sign-off of the figure checks; power runs; own power checks; DRC,+0.131 (sign-off +0.076),0,+0.124 (sign-off +0.122),1 track on 1 gcell edge (free tracks),0,2654014 (sign-off)
r14,8ccd9c8 (layout of d6b5716),COLUMNS 7 (RTL ba335fd),release: whole sign-off at the release bars,+0.131 (sign-off +0.076),0,+0.124 (sign-off +0.122),1 track on 1 gcell edge (free tracks),0,2654014 (sign-off)
r15,655a7f6,COLUMNS 7 (RTL ba335fd),routed; sign-off slack only,-0.044 (sign-off -0.030),-0.044,+0.086 (sign-off +0.082),3 tracks on 3 gcell edges (free tracks),0,2666439 (flow)
r16,2613d41 (flow of 5335527),COLUMNS 7 (RTL 2613d41),routed; sign-off slack only,-0.417 (router's joint inputs; sign-off +0.171),-6.242 (sign-off 0),+0.123 (sign-off +0.124),not recorded,0,see record
r17,4cba6fe,COLUMNS 7 (RTL 2613d41),make signoff from a clean clone with --record,+0.350 (sign-off +0.349),0,+0.061 (sign-off +0.065),3 tracks on 3 gcell edges (free tracks),0,4263228 with macros (flow)
r18,09e7f5a (layout of 4cba6fe),COLUMNS 7 (RTL 2613d41),release: whole sign-off at the release bars,+0.350 (sign-off +0.349),0,+0.061 (sign-off +0.065),3 tracks on 3 gcell edges (free tracks),0,2463699 (sign-off)
r19,09e7f5a (layout of 4cba6fe),COLUMNS 7 (RTL 2613d41),make signoff alone: whole sign-off with the extra DRC rules,+0.350 (sign-off +0.349),0,+0.061 (sign-off +0.065),3 tracks on 3 gcell edges (free tracks),0,2463699 (sign-off)
r20,3ff36ba,COLUMNS 7 (RTL 2613d41),routed and GDS; outline of release 1.3,+0.298,0,+0.086,1 track on 1 gcell edge (2 after repair; free tracks),0,2385016 (flow; cells at placement)
r21,3ff36ba (layout of r20),COLUMNS 7 (RTL 2613d41),make signoff with --record: SIGNOFF FAIL on one DRC item (TM2.bR),+0.298 (sign-off +0.326),0,+0.086 (sign-off +0.085),1 track on 1 gcell edge (2 after repair; free tracks),0 (sign-off DRC 1),2477883 (sign-off)
