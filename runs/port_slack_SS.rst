.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_18 after its fourth repair round, with preeq_route_9,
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
u_preeq_0  eq_clip    5     294.2       423.8        366.9      136.3       setup 129.6 worse flat
u_preeq_0  eq_data    128   631.9       578.4        107.0      101.6
u_preeq_0  rst_n      1     420.1       237.9        345.9      50.3
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     73.2        20.4         152.0      27.1
u_preeq_0  scan_out   6     72.7        39.3         229.2      123.1
u_preeq_0  tap_addr   6     463.3       46.7         272.9      88.8
u_preeq_0  tap_read   1     254.2       324.8        541.1      157.5       setup 70.6 worse flat
u_preeq_0  tap_write  1     376.0       296.9        432.5      180.0
u_preeq_0  win_data   120   498.9       474.5        116.2      45.8
u_preeq_0  win_valid  1     320.3       317.6        480.2      95.0
u_preeq_1  eq_clip    5     603.3       423.8        166.7      136.3
u_preeq_1  eq_data    128   629.2       578.4        112.1      101.6
u_preeq_1  rst_n      1     383.7       237.9        368.4      50.3
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     163.3       20.4         93.0       27.1
u_preeq_1  scan_out   6     130.5       39.3         183.3      123.1
u_preeq_1  tap_addr   6     530.2       46.7         222.2      88.8
u_preeq_1  tap_read   1     399.1       324.8        410.9      157.5
u_preeq_1  tap_write  1     369.5       296.9        431.9      180.0
u_preeq_1  win_data   120   503.3       474.5        120.5      45.8
u_preeq_1  win_valid  1     455.4       317.6        357.0      95.0
u_preeq_2  eq_clip    5     581.2       423.8        166.5      136.3
u_preeq_2  eq_data    128   639.0       578.4        103.5      101.6
u_preeq_2  rst_n      1     422.6       237.9        339.0      50.3
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     137.2       20.4         103.7      27.1
u_preeq_2  scan_out   6     118.3       39.3         194.4      123.1
u_preeq_2  tap_addr   6     515.2       46.7         221.7      88.8
u_preeq_2  tap_read   1     476.6       324.8        338.1      157.5
u_preeq_2  tap_write  1     403.8       296.9        400.5      180.0
u_preeq_2  win_data   120   615.0       474.5        120.9      45.8
u_preeq_2  win_valid  1     508.6       317.6        306.4      95.0
u_preeq_3  eq_clip    5     518.6       423.8        220.9      136.3
u_preeq_3  eq_data    128   632.1       578.4        104.8      101.6
u_preeq_3  rst_n      1     391.7       237.9        364.0      50.3
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     68.4        20.4         150.3      27.1
u_preeq_3  scan_out   6     70.3        39.3         229.3      123.1
u_preeq_3  tap_addr   6     263.0       46.7         310.0      88.8
u_preeq_3  tap_read   1     383.8       324.8        420.4      157.5
u_preeq_3  tap_write  1     378.6       296.9        432.6      180.0
u_preeq_3  win_data   120   538.0       474.5        117.8      45.8
u_preeq_3  win_valid  1     406.9       317.6        397.6      95.0
u_preeq_4  eq_clip    5     538.5       423.8        189.8      136.3
u_preeq_4  eq_data    128   619.2       578.4        125.2      101.6
u_preeq_4  rst_n      1     427.6       237.9        335.2      50.3
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     104.8       20.4         122.6      27.1
u_preeq_4  scan_out   6     54.1        39.3         230.4      123.1
u_preeq_4  tap_addr   6     318.4       46.7         324.2      88.8
u_preeq_4  tap_read   1     381.2       324.8        424.9      157.5
u_preeq_4  tap_write  1     298.8       296.9        500.0      180.0
u_preeq_4  win_data   120   502.8       474.5        110.6      45.8
u_preeq_4  win_valid  1     349.7       317.6        446.4      95.0
u_preeq_5  eq_clip    5     691.0       423.8        97.7       136.3
u_preeq_5  eq_data    128   623.1       578.4        104.2      101.6
u_preeq_5  rst_n      1     376.1       237.9        376.3      50.3
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     183.3       20.4         106.4      27.1
u_preeq_5  scan_out   6     145.5       39.3         189.3      123.1
u_preeq_5  tap_addr   6     464.2       46.7         245.2      88.8
u_preeq_5  tap_read   1     471.9       324.8        344.3      157.5
u_preeq_5  tap_write  1     437.8       296.9        376.5      180.0
u_preeq_5  win_data   120   541.4       474.5        118.1      45.8
u_preeq_5  win_valid  1     445.9       317.6        361.5      95.0
u_preeq_6  eq_clip    5     690.6       423.8        93.3       136.3
u_preeq_6  eq_data    128   623.6       578.4        102.1      101.6
u_preeq_6  rst_n      1     416.5       237.9        345.4      50.3
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     179.4       20.4         106.2      27.1
u_preeq_6  scan_out   6     128.1       39.3         178.8      123.1
u_preeq_6  tap_addr   6     479.8       46.7         214.6      88.8
u_preeq_6  tap_read   1     462.2       324.8        355.2      157.5
u_preeq_6  tap_write  1     398.9       296.9        412.0      180.0
u_preeq_6  win_data   120   638.7       474.5        121.2      45.8
u_preeq_6  win_valid  1     522.0       317.6        291.2      95.0
u_preeq_7  eq_clip    5     496.8       423.8        208.2      136.3
u_preeq_7  eq_data    128   630.1       578.4        103.8      101.6
u_preeq_7  rst_n      1     388.8       237.9        365.8      50.3
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     106.4       20.4         127.1      27.1
u_preeq_7  scan_out   6     64.4        39.3         233.1      123.1
u_preeq_7  tap_addr   6     377.7       46.7         335.9      88.8
u_preeq_7  tap_read   1     350.0       324.8        456.6      157.5
u_preeq_7  tap_write  1     402.9       296.9        404.0      180.0
u_preeq_7  win_data   120   551.4       474.5        123.9      45.8
u_preeq_7  win_valid  1     495.4       317.6        317.2      95.0
=========  =========  ====  ==========  ===========  =========  ==========  ======================
