.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_15 after its fifth repair round, with preeq_route_9,
.. second budget with the func scan input figure of 755 ps.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose setup slack is
more than 25 ps worse flat than alone, which breaks the rule at SS.

=========  =========  ====  ==========  ===========  =========  ==========  ======================
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ======================
u_preeq_0  eq_clip    5     307.7       423.8        255.7      136.3       setup 116.1 worse flat
u_preeq_0  eq_data    128   615.2       578.4        68.6       101.6
u_preeq_0  rst_n      1     470.5       237.9        302.9      50.3
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     97.8        20.4         107.7      27.1
u_preeq_0  scan_out   6     43.6        39.3         224.7      123.1
u_preeq_0  tap_addr   6     350.3       46.7         244.9      88.8
u_preeq_0  tap_read   1     356.8       324.8        452.7      157.5
u_preeq_0  tap_write  1     345.2       296.9        460.8      180.0
u_preeq_0  win_data   120   501.0       474.5        110.6      45.8
u_preeq_0  win_valid  1     316.5       317.6        482.1      95.0
u_preeq_1  eq_clip    5     580.1       423.8        190.3      136.3
u_preeq_1  eq_data    128   610.1       578.4        133.0      101.6
u_preeq_1  rst_n      1     414.1       237.9        344.0      50.3
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     140.5       20.4         90.0       27.1
u_preeq_1  scan_out   6     121.0       39.3         190.9      123.1
u_preeq_1  tap_addr   6     543.7       46.7         200.5      88.8
u_preeq_1  tap_read   1     482.4       324.8        337.8      157.5
u_preeq_1  tap_write  1     461.5       296.9        358.4      180.0
u_preeq_1  win_data   120   508.2       474.5        109.6      45.8
u_preeq_1  win_valid  1     480.2       317.6        336.0      95.0
u_preeq_2  eq_clip    5     583.5       423.8        176.0      136.3
u_preeq_2  eq_data    128   622.0       578.4        122.9      101.6
u_preeq_2  rst_n      1     461.9       237.9        310.3      50.3
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     158.1       20.4         102.1      27.1
u_preeq_2  scan_out   6     137.4       39.3         184.8      123.1
u_preeq_2  tap_addr   6     515.2       46.7         216.8      88.8
u_preeq_2  tap_read   1     510.3       324.8        312.6      157.5
u_preeq_2  tap_write  1     419.6       296.9        390.9      180.0
u_preeq_2  win_data   120   520.1       474.5        94.2       45.8
u_preeq_2  win_valid  1     542.0       317.6        278.1      95.0
u_preeq_3  eq_clip    5     511.8       423.8        242.8      136.3
u_preeq_3  eq_data    128   632.3       578.4        107.8      101.6
u_preeq_3  rst_n      1     438.6       237.9        326.1      50.3
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     93.3        20.4         164.2      27.1
u_preeq_3  scan_out   6     45.4        39.3         234.8      123.1
u_preeq_3  tap_addr   6     371.5       46.7         316.5      88.8
u_preeq_3  tap_read   1     375.5       324.8        429.9      157.5
u_preeq_3  tap_write  1     225.7       296.9        551.3      180.0       setup 71.2 worse flat
u_preeq_3  win_data   120   535.7       474.5        120.4      45.8
u_preeq_3  win_valid  1     370.5       317.6        435.7      95.0
u_preeq_4  eq_clip    5     500.3       423.8        221.3      136.3
u_preeq_4  eq_data    128   612.7       578.4        118.8      101.6
u_preeq_4  rst_n      1     471.6       237.9        298.5      50.3
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     105.6       20.4         123.7      27.1
u_preeq_4  scan_out   6     46.3        39.3         228.0      123.1
u_preeq_4  tap_addr   6     338.7       46.7         317.1      88.8
u_preeq_4  tap_read   1     393.0       324.8        415.8      157.5
u_preeq_4  tap_write  1     383.2       296.9        421.9      180.0
u_preeq_4  win_data   120   547.7       474.5        103.9      45.8
u_preeq_4  win_valid  1     366.3       317.6        436.5      95.0
u_preeq_5  eq_clip    5     655.6       423.8        138.2      136.3
u_preeq_5  eq_data    128   608.1       578.4        137.3      101.6
u_preeq_5  rst_n      1     422.4       237.9        334.6      50.3
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     209.0       20.4         86.1       27.1
u_preeq_5  scan_out   6     126.6       39.3         185.6      123.1
u_preeq_5  tap_addr   6     494.8       46.7         208.2      88.8
u_preeq_5  tap_read   1     490.6       324.8        330.7      157.5
u_preeq_5  tap_write  1     451.0       296.9        366.3      180.0
u_preeq_5  win_data   120   572.1       474.5        98.4       45.8
u_preeq_5  win_valid  1     488.3       317.6        326.8      95.0
u_preeq_6  eq_clip    5     653.6       423.8        127.9      136.3
u_preeq_6  eq_data    128   601.9       578.4        124.2      101.6
u_preeq_6  rst_n      1     463.3       237.9        305.9      50.3
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     190.8       20.4         85.8       27.1
u_preeq_6  scan_out   6     112.2       39.3         181.6      123.1
u_preeq_6  tap_addr   6     515.8       46.7         199.6      88.8
u_preeq_6  tap_read   1     470.8       324.8        346.5      157.5
u_preeq_6  tap_write  1     408.8       296.9        398.1      180.0
u_preeq_6  win_data   120   665.8       474.5        100.5      45.8
u_preeq_6  win_valid  1     561.0       317.6        259.2      95.0
u_preeq_7  eq_clip    5     475.3       423.8        235.2      136.3
u_preeq_7  eq_data    128   614.8       578.4        114.1      101.6
u_preeq_7  rst_n      1     444.3       237.9        318.7      50.3
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     102.4       20.4         129.4      27.1
u_preeq_7  scan_out   6     63.9        39.3         227.7      123.1
u_preeq_7  tap_addr   6     402.4       46.7         292.8      88.8
u_preeq_7  tap_read   1     303.4       324.8        486.5      157.5
u_preeq_7  tap_write  1     409.1       296.9        405.1      180.0
u_preeq_7  win_data   120   561.2       474.5        104.6      45.8
u_preeq_7  win_valid  1     389.8       317.6        417.6      95.0
=========  =========  ====  ==========  ===========  =========  ==========  ======================
