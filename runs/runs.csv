run,design,netlist,settings,stage,wns_ns,tns_ns,hold_ns,overflow_edges,overflow_tracks,row_b_gap_overflow_tracks,drc,core_um,utilization_pct,design_area_um2,street_density_pct,centre_density_pct
pnr-01,munia_core,synthesis at 98841ef (23370 cells),runs/trials/pnr-01.tcl,place,1.19,0.00,-0.66,152,232,50,not routed,2238.7 x 1084.9,51.8,1258868,37.6,31.9
pnr-02,munia_core,synthesis at 98841ef (23370 cells),runs/trials/pnr-02.tcl,place,1.16,0.00,-0.69,40,61,1,not routed,2238.7 x 1084.9,51.8,1258574,39.1,31.4
pnr-03,munia_core,synthesis at 98841ef (23370 cells),runs/trials/pnr-03.tcl,place,1.16,0.00,-0.66,43,47,0,not routed,2238.7 x 1084.9,51.9,1259421,36.5,33.5
pnr-04,munia_core,synthesis at 98841ef (23370 cells),runs/trials/pnr-04.tcl,place,1.16,0.00,-0.66,26,48,12,not routed,2238.7 x 1084.9,51.9,1259421,36.5,33.5
pnr-05,munia_core,synthesis at 98841ef (23370 cells),flow/settings.tcl,place,1.19,0.00,-0.62,3,4,0,not routed,2258.9 x 1084.9,51.4,1258969,36.1,33.0
pnr-06,munia_core,synthesis at f58b1d3 (23428 cells),flow/settings.tcl,place,1.14,0.00,-0.63,0,0,0,not routed,2258.9 x 1084.9,51.4,1259777,36.0,32.2
pnr-07,munia_core,synthesis at 67b7f2c (22969 cells),flow/settings.tcl,place,1.15,0.00,-0.67,0,0,0,not routed,2258.9 x 1084.9,51.0,1248781,34.4,33.9
pnr-07,munia_core,synthesis at 67b7f2c (22969 cells),flow/settings.tcl,cts,1.05,0.00,0.10,not routed,not routed,not routed,not routed,2258.9 x 1084.9,51.8,1268495,,
pnr-07,munia_core,synthesis at 67b7f2c (22969 cells),flow/settings.tcl,global_route,0.55,0.00,0.10,1,1,0,not routed,2258.9 x 1084.9,51.9,1270984,,
pnr-07,munia_core,synthesis at 67b7f2c (22969 cells),flow/settings.tcl,route,1.10,0.00,-0.04,1,1,0,0,2258.9 x 1084.9,51.9,1270984,,
pnr-07,munia_core,synthesis at 67b7f2c (22969 cells),flow/settings.tcl,eco,1.10,0.00,0.08,1,1,0,0,2258.9 x 1084.9,51.9,1271382,,
pnr-07,munia_core,synthesis at 67b7f2c (22969 cells),flow/settings.tcl,signoff,1.16,0.00,0.07,1,1,0,0,2258.9 x 1084.9,51.9,1271382,,
pnr-08,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,global_route,0.27,0.00,0.10,2,2,0,not routed,2258.9 x 1084.9,52.0,1274539,,
pnr-08,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,eco,0.80,0.00,0.16,2,2,0,0,2258.9 x 1084.9,52.0,1274539,,
pnr-08,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,signoff,0.58,0.00,0.11,2,2,0,0,2258.9 x 1084.9,52.0,1274539,,
chip-01,munia_chip,chip synthesis at 0f963b8 (43 signal pads and u_core),flow/chip/settings.tcl,signoff,2.91,0.00,-0.95,0,0,,2312,2349.6 x 1179.4,90.1,2496573,,
chip-02,munia_chip,chip synthesis at 0f963b8 (43 signal pads and u_core),flow/chip/settings.tcl,signoff,1.46,0.00,0.63,0,0,,0,2349.6 x 1179.4,90.1,2496573,,
pnr-09a,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,eco,0.91,0.00,0.16,1,4,0,0,2258.9 x 1066.0,52.9,1274595,,
pnr-09a,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,signoff,not read,not read,-0.53,1,4,0,not read,2258.9 x 1066.0,52.9,1274595,,
pnr-09,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,place,1.13,0.00,-0.63,not run,not run,not run,not routed,2258.9 x 1066.0,51.9,1248687,34.5,33.8
pnr-09,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,global_route,0.48,0.00,0.25,1,1,0,not routed,2258.9 x 1066.0,52.8,1272439,,
pnr-09,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,eco,0.87,0.00,0.16,1,1,0,0,2258.9 x 1066.0,52.9,1274372,,
pnr-09,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,signoff,0.62,0.00,0.09,1,1,0,0,2258.9 x 1066.0,52.9,1274372,,
chip-03,munia_chip,chip synthesis at 0f963b8 (43 signal pads and u_core),flow/chip/settings.tcl,signoff,1.09,0.00,0.72,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
pnr-10,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,global_route,0.41,0.00,0.26,0,0,0,not routed,2258.9 x 1066.0,53.0,1275528,,
pnr-10,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,eco,0.72,0.00,0.17,0,0,0,0,2258.9 x 1066.0,53.2,1281022,,
pnr-10,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,signoff,0.80,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.2,1281022,,
chip-04,munia_chip,chip synthesis at 0f963b8 (43 signal pads and u_core),flow/chip/settings.tcl,signoff,1.66,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
pnr-11,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,eco,0.74,0.00,0.17,0,0,0,0,2258.9 x 1066.0,53.2,1281027,34.5,33.8
pnr-11,munia_core,synthesis at 6bba186 (22960 cells),flow/settings.tcl,signoff,0.84,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.2,1281027,34.5,33.8
chip-05,munia_chip,chip synthesis at 0f963b8 (43 signal pads and u_core),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.0,munia_core,synthesis in a clean checkout of 4dbbbe1 (22960 cells; as pnr-11),flow/settings.tcl,signoff,0.84,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.2,1281027,34.5,33.8
release-1.0,munia_chip,chip synthesis in a clean checkout of 4dbbbe1 (as chip-05),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
eco-1,munia_core,synthesis of the patched copy at 2b25f17 (22881 cells; cones 214 and 12 registers),flow/eco_function.tcl on pnr-11,eco,0.74,0.00,0.17,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
eco-1,munia_core,synthesis of the patched copy at 2b25f17 (22881 cells),flow/eco_function.tcl on pnr-11,signoff,0.82,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
eco-1,munia_chip,release 1.0's chip database (chip-05) with the ECO core,flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.1,munia_core,synthesis in a clean checkout of e26e770 (22960 cells; as pnr-11),flow/settings.tcl,signoff,0.84,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.2,1281027,34.5,33.8
release-1.1,munia_chip,chip synthesis in a clean checkout of e26e770 (as chip-05),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.1,munia_core_eco,patched copy in a clean checkout of e26e770 (22881 cells; as eco-1),flow/eco_function.tcl on pnr-11,signoff,0.82,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
release-1.1,munia_chip_eco,release 1.0's chip database with the ECO core (as eco-1),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.2,munia_core,synthesis in a clean checkout of ad597a2 (22960 cells; as pnr-11),flow/settings.tcl,signoff,0.84,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.2,1281027,34.5,33.8
release-1.2,munia_chip,chip synthesis in a clean checkout of ad597a2 (as chip-05),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.2,munia_core_eco,patched copy in a clean checkout of ad597a2 (22881 cells; as eco-1),flow/eco_function.tcl on pnr-11,signoff,0.82,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
release-1.2,munia_chip_eco,release 1.0's chip database with the ECO core (as eco-1),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
crosstalk-1,munia_core,ECO 1's layout (eco-1) in the release 1.2 run,scripts/crosstalk_bound.tcl,crosstalk bound,-0.19,-0.48,0.04,,,,,2258.9 x 1066.0,53.3,1282930,,
crosstalk-1,munia_core,ECO 1's netlist at 936e7e4 (22881 cells; unchanged),flow/eco_crosstalk.tcl on eco-1,eco,0.73,0.00,0.17,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
crosstalk-1,munia_core,ECO 1's netlist at 936e7e4 (22881 cells; unchanged),flow/eco_crosstalk.tcl on eco-1,signoff,0.81,0.00,0.07,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
crosstalk-1,munia_chip,release 1.0's chip database (chip-05) with the ECO 2 core,flow/chip/settings.tcl,signoff,1.66,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
crosstalk-1,munia_core,ECO 2's layout at 7d7878f,scripts/crosstalk_bound.tcl,crosstalk bound,0.47,0.00,0.04,,,,,2258.9 x 1066.0,53.3,1282930,,
release-1.3,munia_core,synthesis in a clean checkout of 7d7878f (22960 cells; as pnr-11),flow/settings.tcl,signoff,0.84,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.2,1281027,34.5,33.8
release-1.3,munia_chip,chip synthesis in a clean checkout of 7d7878f (as chip-05),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.3,munia_core_eco,patched copy in a clean checkout of 7d7878f (22881 cells; as eco-1),flow/eco_function.tcl on pnr-11,signoff,0.82,0.00,0.14,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
release-1.3,munia_chip_eco,release 1.0's chip database with the ECO core (as eco-1),flow/chip/settings.tcl,signoff,1.67,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
release-1.3,munia_core_eco2,ECO 1's netlist in a clean checkout of 7d7878f (22881 cells; as crosstalk-1),flow/eco_crosstalk.tcl on eco-1,signoff,0.81,0.00,0.07,0,0,0,0,2258.9 x 1066.0,53.3,1282930,,
release-1.3,munia_chip_eco2,release 1.0's chip database with the ECO 2 core (as crosstalk-1),flow/chip/settings.tcl,signoff,1.66,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
crosstalk-2,munia_core,release 1.0's layout (pnr-11) with sign-off's parasitics,scripts/crosstalk_bound.tcl with scripts/coupling_bound.py,crosstalk bound extended,-0.89,-15.55,-0.41,,,,,2258.9 x 1066.0,53.2,1281027,,
crosstalk-2,munia_core,ECO 1's layout (eco-1) with sign-off's parasitics,scripts/crosstalk_bound.tcl with scripts/coupling_bound.py,crosstalk bound extended,-0.89,-16.40,-0.41,,,,,2258.9 x 1066.0,53.3,1282930,,
crosstalk-2,munia_core,ECO 2's layout (crosstalk-1) with sign-off's parasitics,scripts/crosstalk_bound.tcl with scripts/coupling_bound.py,crosstalk bound extended,-0.68,-14.64,-0.45,,,,,2258.9 x 1066.0,53.3,1282930,,
crosstalk-2,munia_chip,release 1.0's chip database with the ECO 2 core (as crosstalk-1),scripts/crosstalk_bound.tcl with scripts/coupling_bound.py,crosstalk bound extended,-0.68,-14.64,-0.45,,,,,2349.6 x 1179.4,88.6,2453681,,
impl-2-01,munia_core,ECO 1's synthesis,"trial B, flow/impl2 before its first commit",crosstalk bound extended (flow),-0.280,-1.168,-0.060,,,,not checked,2258.9 x 1066.0,,,,
impl-2-01,munia_core,ECO 1's synthesis,"trial D, flow/impl2 before its first commit",crosstalk bound extended (check),0.101,0.00,0.034,,,,not checked,2258.9 x 1066.0,,,,
impl-2-01,munia_core,ECO 1's synthesis,"trial E, flow/impl2 before its first commit",crosstalk bound extended (flow),0.052,0.00,0.001,,,,not checked,2258.9 x 1066.0,,,,
impl-2-01,munia_core,ECO 1's synthesis,"trial F, flow/impl2 before its first commit",crosstalk bound extended (flow),0.122,0.00,-0.030,,,,not checked,2258.9 x 1066.0,,,,
impl-2-01,munia_core,ECO 1's synthesis,"trial G, flow/impl2 before its first commit",crosstalk bound extended (check),0.107,0.00,0.130,,,,3593 router violations,2258.9 x 1066.0,53.3,1280461,,
impl-2-01,munia_core,ECO 1's synthesis,"trial H, flow/impl2 before its first commit",crosstalk bound extended (flow),0.100,0.00,0.129,,,,0,2258.9 x 1066.0,,,,
impl-2-01,munia_core,ECO 1's synthesis,"trial K, flow/impl2 before its first commit",crosstalk bound extended (flow),0.051,0.00,0.108,,,,0,2258.9 x 1066.0,,,,
impl-2-02,munia_core,ECO 1's synthesis,flow/impl2/settings.tcl,final (rules' extraction),0.762,0.00,0.142,,,,0,2258.9 x 1066.0,53.2,1280831,,
impl-2-02,munia_core,ECO 1's synthesis,flow/impl2/settings.tcl,crosstalk bound extended (check),0.105,0.00,0.102,,,,0,2258.9 x 1066.0,53.2,1280831,,
impl-2-03,munia_core,ECO 1's synthesis,flow/impl2/settings.tcl,final (sign-off),0.700,0.00,0.116,,,,0,2258.9 x 1066.0,53.5,1287287,,
impl-2-03,munia_core,ECO 1's synthesis,flow/impl2/settings.tcl,crosstalk bound extended (own check),0.044,0.00,0.106,,,,0,2258.9 x 1066.0,53.5,1287287,,
impl-2-03,munia_chip,release 1.0's chip database with the implementation 2 core,flow/impl2/settings.tcl,crosstalk bound extended (own check),0.044,0.00,0.106,,,,,2349.6 x 1179.4,,,,
impl-2-03,munia_chip,release 1.0's chip database with the implementation 2 core,flow/impl2/settings.tcl,chip sign-off (Liberty views),,,-0.020,,,,,2349.6 x 1179.4,,,,
eco-3,munia_core,synthesis of the patched copy at f83ecfd (22892 cells; cones 12 and 4 registers),flow/eco_function.tcl on crosstalk-1,eco,0.735,0.00,0.164,0,0,0,0,2258.9 x 1066.0,53.3,1283290,,
eco-3,munia_core,synthesis of the patched copy at f83ecfd (22892 cells),flow/eco_function.tcl on crosstalk-1,signoff,0.82,0.00,0.07,0,0,0,0,2258.9 x 1066.0,53.3,1283290,,
eco-3,munia_chip,release 1.0's chip database (chip-05) with the ECO 3 core,flow/chip/settings.tcl,signoff,1.66,0.00,0.46,0,0,,0,2349.6 x 1179.4,88.6,2453681,,
eco-3,munia_core,ECO 3's layout at f83ecfd with sign-off's parasitics,scripts/crosstalk_bound.tcl,crosstalk bound,0.47,0.00,0.04,,,,,2258.9 x 1066.0,53.3,1283290,,
eco-3,munia_core,ECO 3's layout at f83ecfd with sign-off's parasitics,scripts/crosstalk_bound.tcl with scripts/coupling_bound.py,crosstalk bound extended,-0.67,-15.27,-0.45,,,,,2258.9 x 1066.0,53.3,1283290,,
eco-3,munia_chip,release 1.0's chip database with the ECO 3 core,scripts/crosstalk_bound.tcl with scripts/coupling_bound.py,crosstalk bound extended,-0.67,-15.27,-0.45,,,,,2349.6 x 1179.4,88.6,2453681,,
