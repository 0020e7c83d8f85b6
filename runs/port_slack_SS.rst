.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) in the release run (shaper_route_13 and preeq_route_9), second budget
.. with the func scan input figure of 755 ps.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose setup slack is
more than 25 ps worse flat than alone, which breaks the rule at SS.

=========  =========  ====  ==========  ===========  =========  ==========  ======================
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ======================
u_preeq_0  eq_clip    5     357.0       423.8        250.8      136.3       setup 66.7 worse flat
u_preeq_0  eq_data    128   619.5       578.4        112.6      101.6
u_preeq_0  rst_n      1     54.0        237.9        665.6      50.3        setup 183.9 worse flat
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     90.1        20.4         144.2      27.1
u_preeq_0  scan_out   6     50.1        39.3         240.2      123.1
u_preeq_0  tap_addr   6     279.0       46.7         269.5      88.8
u_preeq_0  tap_read   1     328.6       324.8        477.1      157.5
u_preeq_0  tap_write  1     427.7       296.9        383.9      180.0
u_preeq_0  win_data   120   517.8       474.5        113.3      45.8
u_preeq_0  win_valid  1     398.2       317.6        406.3      95.0
u_preeq_1  eq_clip    5     558.1       423.8        197.9      136.3
u_preeq_1  eq_data    128   605.3       578.4        127.8      101.6
u_preeq_1  rst_n      1     345.6       237.9        407.4      50.3
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     146.9       20.4         100.7      27.1
u_preeq_1  scan_out   6     131.1       39.3         170.7      123.1
u_preeq_1  tap_addr   6     578.5       46.7         158.9      88.8
u_preeq_1  tap_read   1     487.4       324.8        331.1      157.5
u_preeq_1  tap_write  1     508.4       296.9        311.9      180.0
u_preeq_1  win_data   120   551.5       474.5        103.1      45.8
u_preeq_1  win_valid  1     488.3       317.6        326.5      95.0
u_preeq_2  eq_clip    5     564.9       423.8        182.8      136.3
u_preeq_2  eq_data    128   603.8       578.4        138.3      101.6
u_preeq_2  rst_n      1     446.3       237.9        318.1      50.3
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     133.6       20.4         106.5      27.1
u_preeq_2  scan_out   6     140.5       39.3         192.8      123.1
u_preeq_2  tap_addr   6     531.2       46.7         197.5      88.8
u_preeq_2  tap_read   1     537.9       324.8        282.8      157.5
u_preeq_2  tap_write  1     571.6       296.9        252.9      180.0
u_preeq_2  win_data   120   651.0       474.5        96.6       45.8
u_preeq_2  win_valid  1     563.3       317.6        256.4      95.0
u_preeq_3  eq_clip    5     490.5       423.8        252.1      136.3
u_preeq_3  eq_data    128   620.1       578.4        115.6      101.6
u_preeq_3  rst_n      1     52.7        237.9        661.1      50.3        setup 185.2 worse flat
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     32.1        20.4         153.9      27.1
u_preeq_3  scan_out   6     59.9        39.3         263.8      123.1
u_preeq_3  tap_addr   6     393.9       46.7         299.4      88.8
u_preeq_3  tap_read   1     445.7       324.8        363.6      157.5
u_preeq_3  tap_write  1     406.0       296.9        405.5      180.0
u_preeq_3  win_data   120   521.4       474.5        114.1      45.8
u_preeq_3  win_valid  1     433.6       317.6        375.8      95.0
u_preeq_4  eq_clip    5     498.7       423.8        206.7      136.3
u_preeq_4  eq_data    128   612.3       578.4        111.0      101.6
u_preeq_4  rst_n      1     483.1       237.9        274.7      50.3
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     89.2        20.4         139.8      27.1
u_preeq_4  scan_out   6     84.8        39.3         214.9      123.1
u_preeq_4  tap_addr   6     381.8       46.7         279.6      88.8
u_preeq_4  tap_read   1     418.6       324.8        392.3      157.5
u_preeq_4  tap_write  1     442.0       296.9        371.9      180.0
u_preeq_4  win_data   120   500.8       474.5        105.3      45.8
u_preeq_4  win_valid  1     315.3       317.6        482.1      95.0
u_preeq_5  eq_clip    5     646.5       423.8        132.5      136.3
u_preeq_5  eq_data    128   599.8       578.4        119.3      101.6
u_preeq_5  rst_n      1     607.2       237.9        165.7      50.3
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     172.6       20.4         107.3      27.1
u_preeq_5  scan_out   6     126.6       39.3         188.0      123.1
u_preeq_5  tap_addr   6     520.6       46.7         209.8      88.8
u_preeq_5  tap_read   1     530.1       324.8        291.5      157.5
u_preeq_5  tap_write  1     538.6       296.9        284.0      180.0
u_preeq_5  win_data   120   603.3       474.5        92.7       45.8
u_preeq_5  win_valid  1     512.9       317.6        300.5      95.0
u_preeq_6  eq_clip    5     645.1       423.8        127.0      136.3
u_preeq_6  eq_data    128   590.6       578.4        127.6      101.6
u_preeq_6  rst_n      1     639.1       237.9        135.9      50.3
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     184.5       20.4         78.2       27.1
u_preeq_6  scan_out   6     113.5       39.3         182.7      123.1
u_preeq_6  tap_addr   6     520.0       46.7         199.7      88.8
u_preeq_6  tap_read   1     597.3       324.8        184.2      157.5
u_preeq_6  tap_write  1     600.4       296.9        181.9      180.0
u_preeq_6  win_data   120   660.5       474.5        83.9       45.8
u_preeq_6  win_valid  1     566.2       317.6        250.3      95.0
u_preeq_7  eq_clip    5     463.4       423.8        225.3      136.3
u_preeq_7  eq_data    128   612.1       578.4        113.6      101.6
u_preeq_7  rst_n      1     450.8       237.9        300.0      50.3
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     121.6       20.4         128.4      27.1
u_preeq_7  scan_out   6     64.2        39.3         243.1      123.1
u_preeq_7  tap_addr   6     385.7       46.7         294.3      88.8
u_preeq_7  tap_read   1     427.7       324.8        386.2      157.5
u_preeq_7  tap_write  1     460.3       296.9        356.6      180.0
u_preeq_7  win_data   120   552.5       474.5        99.9       45.8
u_preeq_7  win_valid  1     538.8       317.6        276.8      95.0
=========  =========  ====  ==========  ===========  =========  ==========  ======================
