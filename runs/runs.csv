run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,orf_slice,synthesis,96,0,,,,5051.2
001,orf_sched,synthesis,9,0,,,,1698.3
002,orf_slice,placement (stopped at check_placement),,,,,,
003,orf_slice,placement (4 collectors),40.2,0.0,-9.9,,,5977.7
003,orf_sched,placement (4 collectors),91.4,0.0,-12.8,,,2036.0
003,orf_slice,placement (3 collectors),34.7,0.0,-9.2,0,,4921.3
003,orf_sched,placement (3 collectors),96.6,0.0,-9.9,0,,1886.0
003,orf_slice,placement (163-bit command),33.6,0.0,-10.0,,,4919.3
003,orf_sched,placement (163-bit command),65.1,0.0,-10.8,,,1874.6
004,orf_slice,placement (faults put in),,,,,,
005,orf_slice,views (SS TT FF),,,,,,
005,orf_sched,views (SS TT FF),,,,,,
006,orf,floorplan and power grid,,,,,,
007,orf,synthesis,3,0,,,,828.7
007,orf,placement (groups lost in the scan swap),-62.7,-257.4,43.4,,,1649.1
007,orf,placement (south band regions),-3.5,-3.5,20.9,,,1415.6
007,orf,placement,60.4,0.0,21.0,,,1375.9
009,orf,route (abstract over the pins),,,,2,7628,
009,orf,route (pins opened; rail vias at the edge pins),102.0,0.0,10.1,0,95,1594.0
009,orf_slice,final,29.1,0.0,11.7,0,0,5121.2
009,orf_sched,final,45.5,0.0,6.5,0,0,2097.8
009,orf,final,102.0,0.0,10.1,0,0,1594.0
010,orf_slice,sign-off (M5 straps at 5.4 um; IR 0.838 %),,,,0,0,
010,orf_slice,sign-off,48.0,0.0,6.0,0,0,5072.4
010,orf_sched,sign-off,56.4,0.0,5.0,0,0,2083.7
010,orf,sign-off (rail stacks without V6 pitch; abstract cut to outline),120.6,0.0,9.7,0,18150,1525.1
010,orf,sign-off (abstract 23 nm past north and south),80.4,0.0,6.7,0,6,1522.5
010,orf,sign-off,104.5,0.0,8.4,0,0,1486.3
011,orf_sched,route (queue entries 5 to 7 on the north edge),56.1,0.0,8.5,2,0,2111.0
011,orf_sched,route,69.3,0.0,10.3,0,0,2127.4
012,orf,global route (band channel 8.64 um; density 0.70; stale scheduler views),-83.4,-322.9,-857.6,353,,1378.4
012,orf,global route (density 0.50),71.7,0.0,0.2,1054,,1378.4
012,orf,global route (band channel 10.8 um; queue entries 5 to 7 south),86.2,0.0,1.4,124,,1346.4
012,orf,global route (band channel blockage 30 %),112.5,0.0,6.0,1,,1357.8
013,orf_slice,route (plain awake flags),35.2,0.0,11.9,0,0,5160.8
013,orf_sched,route,69.3,0.0,10.3,0,0,2127.4
013,orf,route (grid on M7),130.9,0.0,11.3,5,0,1551.3
013,orf_slice,sign-off without function checks,39.0,0.0,11.5,0,0,5106.2
013,orf_sched,sign-off without function checks,73.4,0.0,9.5,0,0,2116.1
013,orf,sign-off without function checks,136.8,0.0,10.0,0,0,1494.8
019,orf (final),route (density 0.50),127.2,0.0,5.7,1104,0,2101.0
019,orf (final),route (density 0.40),59.9,0.0,7.2,554,0,2037.3
019,orf (final),route (density 0.40; blockage 20 % under the scheduler),114.7,0.0,3.9,920,0,2096.3
019,orf (final),global route (region for the live table),29.1,0.0,-8.5,5197,,1806.4
019,orf,route (density 0.40),94.5,0.0,8.1,1,0,1524.3
017,orf_slice,sign-off,39.0,0.0,11.5,0,0,5106.2
017,orf_sched,sign-off,73.4,0.0,9.5,0,0,2116.1
017,orf,sign-off,93.5,0.0,9.5,0,0,1467.8
020,orf_slice (final),sign-off,39.0,0.0,11.5,0,0,5106.2
020,orf_sched (final),sign-off,49.0,0.0,8.7,0,0,2193.0
020,orf (final),sign-off,55.3,0.0,9.5,0,0,1980.9
022,orf_slice,route,32.4,0.0,11.3,0,0,
022,orf_sched,route,68.5,0.0,9.2,0,0,
023,orf (final),global route t0,4.5,0.0,,796,,
023,orf (final),global route t7,82.2,0.0,,1,,
025,orf_slice,sign-off,38.3,0.0,5.8,0,0,5134.3
025,orf_sched,sign-off,70.6,0.0,10.1,0,0,2131.7
025,orf,sign-off,120.9,0.0,10.5,5,0,1626.4
025,orf_sched (final),sign-off,78.4,0.0,10.5,1,0,2202.8
025,orf (final),sign-off,104.2,0.0,5.7,4,0,1961.9
025,orf (final with release_disable),sign-off,104.1,0.0,5.5,4,0,1961.9
026,orf_slice,sign-off,116.9,0.0,9.1,0,0,5109.2
026,orf_sched,sign-off,94.2,0.0,8.6,0,0,2125.3
026,orf,sign-off,106.6,0.0,11.2,1,0,1837.9
026,orf_sched (final),sign-off,89.8,0.0,11.5,0,0,2202.4
026,orf (final),sign-off,129.5,0.0,8.6,6,0,2130.0
026,orf (final with release_disable),sign-off,129.5,0.0,8.6,6,0,2130.0
027,orf_slice,sign-off,61.4,0.0,12.3,1,0,5129.4
027,orf_sched,sign-off,94.2,0.0,8.6,2,0,2125.3
027,orf,sign-off,99.9,0.0,16.5,3,0,1639.6
027,orf_sched (final),sign-off,89.8,0.0,11.5,4,0,2202.4
027,orf (final),sign-off,95.9,0.0,15.3,2,0,2005.9
028,orf_slice,sign-off,61.4,0.0,12.3,1,0,5129.4
028,orf_sched,sign-off,94.2,0.0,8.6,2,0,2125.3
028,orf,sign-off,99.9,0.0,16.5,3,0,1639.6
028,orf_sched (final),sign-off,89.8,0.0,11.5,4,0,2202.4
028,orf (final),sign-off,95.9,0.0,15.3,2,0,2005.9
028,orf (final with release_disable),sign-off,95.9,0.0,15.3,2,0,2005.9
029,orf_slice,sign-off,27.5,0.0,10.0,6,0,4633.1
029,orf_sched,sign-off,79.0,0.0,7.6,0,0,2086.2
029,orf,sign-off,13.4,0.0,17.1,1,0,1691.4
029,orf_sched (final),sign-off,78.5,0.0,8.6,0,0,2159.1
029,orf (final),sign-off,28.0,0.0,8.4,2,0,1939.5
030,orf_slice,sign-off,45.6,0.0,11.7,0,0,4679.6
030,orf_sched,sign-off,72.8,0.0,9.2,0,0,2103.2
030,orf,sign-off,110.5,0.0,11.1,0,0,1651.0
030,orf_sched (final),sign-off,90.0,0.0,9.1,1,0,2184.0
030,orf (final),sign-off,119.7,0.0,13.8,3,0,2042.8
031,orf_slice,sign-off,45.6,0.0,11.7,0,0,4679.6
031,orf_sched,sign-off,72.8,0.0,9.2,0,0,2103.2
031,orf,sign-off,110.5,0.0,11.1,0,0,1651.0
031,orf_sched (final),sign-off,90.0,0.0,9.1,1,0,2184.0
031,orf (final),sign-off,119.7,0.0,13.8,3,0,2042.8
