run,date,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),utilization
001-first-synthesis,2026-12-19,f085724+,synthesis,+0.20 (estimate),,,,,850032,
001-first-synthesis lanes2,2026-12-19,f085724+,synthesis,+0.13 (estimate),,,,,782194,
002-ci-checks,2026-12-19,f085724+,global placement,-18.364,-13485.692,-0.667,,,966255,0.531
003-bank-congestion no fences,2026-12-19,f085724+,global route,+1.025,0,+0.100,0,,1063474,0.572
003-bank-congestion lane fences,2026-12-19,f085724+,global route,+0.590,0,+0.100,76,,,
003-bank-congestion fixed,2026-12-19,410fd1f+,detailed route,+0.757,0,+0.100,0,0,,
004-routed-hold,2026-12-19,410fd1f+,finish,+0.630,0,+0.100,0,0,1050862,0.566
005-derates-and-shift,2026-12-19,069fb43+,finish,+0.596,0,+0.099,0,0,1068090,0.574
006-ports-antennas-views,2026-12-20,bb3eca3+,finish,+0.599,0,+0.101,0,0,1071436,0.575
007-rtl-freeze,2026-12-20,da2b5a3,finish,+0.492,0,+0.108,1 (reserve only),0,1089471,0.582
S08-block-signoff,2026-12-20,da2b5a3,sign-off PASS,+0.460,0,+0.092,0,0,1089471,0.582
S09-row-signoff,2026-12-20,da2b5a3,sign-off OPEN,-0.748 (ideal edge; flat +0.492),-70.475,-1.854 (ideal edge; flat +0.108),0,0,14737,
008-reset-and-skew,2026-12-20,3e8550b,finish,+0.595,0,+0.102,1 (reserve only),0,1081569,0.579
S10-block-signoff,2026-12-20,4e06fc3,sign-off PASS,+0.346,0,+0.089,0,0,1081569,0.579
S11-block-signoff,2026-12-20,2919119,sign-off PASS,+0.346,0,+0.089,0,0,1081569,0.579
S12-row-signoff,2026-12-20,2919119,sign-off OPEN,-0.679 (ideal edge; flat +0.106),-71.280,-1.917 (ideal edge; flat +0.102),0,0,14737,
S13-block-release,2026-12-20,2919119,sign-off PASS (release),+0.346,0,+0.089,0,0,1081569,0.579
T1-lane-registers,2026-12-20,f231305 lane change only,finish,+0.024,0,+0.103,0,0,1045769,0.564
T2-refit-isolation,2026-12-20,f231305 without module gates,finish,+0.393,0,+0.099,0,0,,
T3-module-gates,2026-12-20,f231305,finish,+0.459,0,+0.112,0,0,1040424,0.562
009-power-recovery,2026-12-20,f231305,finish,+0.459,0,+0.112,0,0,1040424,0.562
S14-block-signoff,2026-12-20,ebbb30f,sign-off PASS,+0.337,0,+0.098,0,0,1040424,0.562
S15-row-signoff,2026-12-20,ebbb30f,sign-off OPEN,-1.221 (ideal edge; flat +0.043),-139.8,-2.183 (ideal edge; flat +0.112),0,0,14737,
S16-block-release,2026-12-20,ebbb30f,sign-off PASS (release),+0.337,0,+0.098,0,0,1040424,0.562
B1-spare-grid,2026-12-20,87ef584+,finish,+0.584,0,+0.112,0,0,1088627,0.582
B2-spare-tiles,2026-12-20,87ef584+,finish,+0.424,0,+0.104,0,0,1084559,0.580
B3-spare-reach,2026-12-20,87ef584+,finish,+0.537,0,+0.100,0,0,1080544,0.579
B4-spare-reach-80,2026-12-20,87ef584+,finish,+0.458,0,+0.104,1,0,,
B5-spare-pin-bands,2026-12-20,87ef584+,finish,-0.054,-0.054,+0.101,1,0,1084512,0.580
B6-spare-read-strip,2026-12-20,87ef584+,finish,+0.601,0,+0.101,2,0,,
B7-spare-centred,2026-12-20,87ef584+,finish,+0.310,0,+0.100,0,0,,
010-spare-cells,2026-12-20,c79e5a9,finish,+0.099,0,+0.108,0,0,1080753,0.579
B8-read-fence,2026-12-20,c79e5a9+,finish,+0.587,0,+0.110,0,0,1084068,0.580
011-metal-only-change,2026-12-20,ab70b3b,metal-only change,+0.104,0,+0.103,incremental,0,1080753,0.579
S17-block-base-signoff,2026-12-20,269a393,sign-off PASS,+0.027,0,+0.090,0,0,1080753,0.579
S18-block-eco-signoff,2026-12-20,269a393,sign-off PASS,+0.033,0,+0.091,0,0,1080753,0.579
S19-row-signoff,2026-12-20,269a393,sign-off OPEN,-1.118 (ideal edge; flat +0.104),-130.7,-2.250 (ideal edge; flat +0.103),0,0,14737,
S20-block-eco-release,2026-12-21,269a393,sign-off PASS (release),+0.033,0,+0.091,0,0,1080753,0.579
012-speed-grade first build,2026-12-21,f87c0d1,final (own reset_timing -0.086 ns),+0.206,0,+0.108,,0,,
012-speed-grade,2026-12-21,cbb6123,final,+0.179,0,+0.104,22,0,1157682,0.611
S21-block-signoff,2026-12-21,ccf42a5,sign-off PASS,+0.154,0,+0.091,0,0,1157682,0.611
S22-row-signoff,2026-12-21,ccf42a5,sign-off FAIL (gatesim),-1.098 (ideal edge; flat +0.179),,-2.123 (ideal edge; flat +0.104),0,0,14737,
S24-block-release,2026-12-21,ccf42a5,sign-off PASS (release),+0.154,0,+0.091,0,0,1157682,0.611
S25-row-signoff,2026-12-21,6cf087c,sign-off OPEN,-1.098 (ideal edge; flat +0.179),,-2.123 (ideal edge; flat +0.104),0,0,14737,
013-lane-registers,2026-12-21,da797fc,placement,+0.171,0.000,-0.628 (ideal clocks),,,1078517,0.578
014-tree-ties-strip,2026-12-21,66c0627 RTL with flow of 42cbeab,final,+0.203,0.000,+0.110,0,,1130068,0.599
015-lanes-reset,2026-12-21,7d36d3f,final,+0.248,0.000,+0.112,0,,,
016-score-isolation,2026-12-21,9348010 (branch iso),final,+0.271,0.000,+0.101,0,,1132262,0.600
017-row-reset,2026-12-21,7d36d3f RTL with flow of a5f8ba5,final,+0.250,0.000,+0.063,0,,1123749,0.597
S26-block-signoff,2026-12-21,1879f4d,sign-off PASS,+0.236,0,+0.040,0,0,1123749,0.597
S27-row-signoff,2026-12-21,1879f4d,sign-off FAIL (mutants on the pending list),-1.091 (ideal edge; flat +0.250),,-2.181 (ideal edge; flat +0.063),0,0,14737,
S29-row-signoff,2026-12-21,dadf8b2,sign-off OPEN,-1.091 (ideal edge; flat +0.250),,-2.181 (ideal edge; flat +0.063),0,0,14737,
018-argmax-fix,2026-12-21,d4a9079 RTL with flow of 2b5955f,final,+0.265,0.000,+0.111,0,,1120018,0.595
S31-block-signoff,2026-12-21,3ffe0f3,sign-off PASS,+0.266,0,+0.054,0,0,1120018,0.595
S32-row-signoff,2026-12-21,3ffe0f3,sign-off OPEN,-1.188 (ideal edge; flat +0.265),,-2.150 (ideal edge; flat +0.021),0,0,14787,
S34-block-release,2026-12-21,3b615fa,sign-off PASS (release),+0.266,0,+0.054,0,0,1120018,0.595
019-status-relayout,2026-12-21,57e8322,final (spare map failed),+0.237,0.000,+0.110,0,0,1134991,0.601
020-status-relayout,2026-12-21,859f518,final,+0.251,0.000,+0.103,2,0,1130745,0.600
021-status-relayout,2026-12-21,859f518 with a 50% band above the lane fences,global route,+0.186,0.000,+0.100,0,,1132064,0.600
022-status-relayout,2026-12-21,859f518 with 130 um lane fences,final,+0.258,0.000,+0.106,0,0,1133575,0.601
023-status-relayout,2026-12-21,9a3f4be,final,+0.253,0.000,+0.113,0,0,1124594,0.597
S35-block-signoff,2026-12-21,6f07f1a,stopped (design check failed: 13 bench runs),,,,,,,
S36-block-signoff,2026-12-21,2816556,sign-off PASS,+0.254,0,+0.100,0,0,1124594,0.597
S37-row-signoff,2026-12-22,2816556,sign-off OPEN,-1.294 (ideal edge; flat +0.253),,-2.066 (ideal edge; flat +0.113),0,0,14737,
S39-block-signoff,2026-12-22,9583ad6,sign-off PASS,+0.254,0,+0.100,0,0,1124594,0.597
S40-row-signoff,2026-12-22,9583ad6,sign-off OPEN,-1.294 (ideal edge; flat +0.253),,-2.066 (ideal edge; flat +0.113),0,0,14737,
S42-block-release,2026-12-22,9583ad6,sign-off PASS (release),+0.254,0,+0.100,0,0,1124594,0.597
024-input-diodes,2026-12-22,3ef9602,final,+0.258,0.000,+0.105,0,0,1129930,0.599
S43-block-signoff,2026-12-22,d82e1dd,stopped (pins: 2350 diode supply pins on no net),,,,,,,
S44-block-signoff,2026-12-22,b36f5b8,sign-off PASS (lock not compared),+0.260,0,+0.083,0,0,1129930,
S45-row-signoff,2026-12-22,b36f5b8,sign-off OPEN (lock not compared),-1.156 (ideal edge),,-2.128 (ideal edge),0,0,16905,
S47-block-signoff,2026-12-22,b8a2590,sign-off PASS,+0.260,0,+0.083,0,0,1129930,
S48-row-signoff,2026-12-22,b8a2590,sign-off OPEN,-1.156 (ideal edge; flat +0.258),,-2.128 (ideal edge; flat +0.105),0,0,16905,
S50-block-signoff,2026-12-22,2606598,sign-off PASS (record compared),+0.260,0,+0.083,0,0,1129930,
S51-row-signoff,2026-12-22,2606598,sign-off OPEN (record compared),-1.156 (ideal edge; flat +0.258),,-2.128 (ideal edge; flat +0.105),0,0,16905,
