run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,86c0983,place,-212.6,-2297862,,,,42500
002,86c0983,place,-344.5,-11841154,-2.4,,,41422
003a,86c0983,cts,-425.7,-4108727,0.8,,,42572
003b,86c0983,cts,-403.2,-5743368,1.0,,,42498
004a,86c0983,route,,,,2008,63,42839
004b,86c0983,route,,,,857,99,42685
004c,86c0983,route,-408.5,-4111780,1.0,1202,49,42522
004d,dd5c89e,route,-375.0,-4207890,1.4,1542,81,42889
004e,dd5c89e,route,-373.7,-2900560,0.9,808,41,42664
004f,024f080,route,-319.7,-2985510,1.1,634,34,42451
005,024f080,cts,-352.5,-3965292,1.1,,,42121
006a,52a1826,final,-231.0,-1238974,,958,0,35828
006b,918d1e4,final,-5.0,-18.9,4.6,431,0,36021
007a,d2e5f3c,final,-42.0,-8713,,630,,
007b,d2e5f3c,final,-44.8,-22316,,629,,
007c,d2e5f3c,final,-15.2,-322,,618,0,34231
007d,d2e5f3c,final,-11.8,-210,,569,3,34271
008,01c2ac4,final,-29.2,-9307,4.2,698,0,34039
008b,01c2ac4,final,-29.1,-5643,8.8,698,0,34259
008c,01c2ac4,synth,,,,,,
009,315777c,place,-142.5,-101792,,,,32851
009b,24b0de0,place,-146.1,-29603,,,,32931
010,5aff15c,final,-21.5,-3497,3.3,165,0,34246
011,a6ae5c7,route,-2.7,-4.8,9.7,706,0,33843
011b,f74b086,route,-2.9,-7.3,6.5,711,0,33975
012,d206808,grt,0.0,0.0,10.2,95,,34743
013a,e326bf2,final,9.0,0,8.1,154,0,34753
013b,c83ec50,final,9.6,0,9.8,188,0,34855
013c,a9c9332,final,15.4,0,2.7,48,0,34779
013d,c07a9c3,final,9.9,0,8.1,92,0,34678
013,8c1a16a,final,10.3,0,8.9,80,0,34738
014,358d934,place,-97.6,-50043,,,,
014,358d934,final,8.4,0,9.5,129,0,34537
015,5f6b910,final,7.4,0,7.5,110,0,34640
016,6691429,final,7.4,0,7.5,110,0,34640
017,472cd72,eco,6.5,0,7.5,,0,
018,4fe8c55,eco,7.2,0,11.1,,0,
019,34173c2,eco,7.2,0,11.1,,0,
020,b496bb5,final,9.7,0,2.7,119,0,35243
022,5a21aee,final,14.9,0,9.8,145,0,35588
