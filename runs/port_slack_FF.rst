.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_21 after its closing round and clock trim, with preeq_route_9,
.. second budget with the func scan input figure of 755 ps.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose hold slack is
more than 25 ps worse flat than alone, which breaks the rule at FF.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     624.1       530.5        200.1      48.3
u_preeq_0  eq_data    128   800.7       720.4        38.5       8.4
u_preeq_0  rst_n      1     704.1       292.0        159.3      45.5
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     259.7       119.7        90.8       10.1
u_preeq_0  scan_out   6     213.9       124.2        116.5      76.1
u_preeq_0  tap_addr   6     684.8       101.2        152.4      82.5
u_preeq_0  tap_read   1     582.1       393.5        283.5      139.5
u_preeq_0  tap_write  1     643.0       365.4        233.3      161.7
u_preeq_0  win_data   120   759.1       575.0        43.0       12.3
u_preeq_0  win_valid  1     598.1       390.1        269.5      74.1
u_preeq_1  eq_clip    5     758.3       530.5        100.1      48.3
u_preeq_1  eq_data    128   791.9       720.4        56.7       8.4
u_preeq_1  rst_n      1     696.1       292.0        167.9      45.5
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     337.8       119.7        45.0       10.1
u_preeq_1  scan_out   6     268.2       124.2        96.4       76.1
u_preeq_1  tap_addr   6     756.9       101.2        86.1       82.5
u_preeq_1  tap_read   1     677.4       393.5        204.2      139.5
u_preeq_1  tap_write  1     676.0       365.4        206.8      161.7
u_preeq_1  win_data   120   777.5       575.0        32.7       12.3
u_preeq_1  win_valid  1     700.4       390.1        183.8      74.1
u_preeq_2  eq_clip    5     754.6       530.5        93.0       48.3
u_preeq_2  eq_data    128   798.2       720.4        47.0       8.4
u_preeq_2  rst_n      1     711.5       292.0        152.7      45.5
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     311.6       119.7        49.1       10.1
u_preeq_2  scan_out   6     252.2       124.2        101.1      76.1
u_preeq_2  tap_addr   6     752.0       101.2        85.5       82.5
u_preeq_2  tap_read   1     722.4       393.5        166.9      139.5
u_preeq_2  tap_write  1     702.0       365.4        184.3      161.7
u_preeq_2  win_data   120   806.8       575.0        37.2       12.3
u_preeq_2  win_valid  1     732.0       390.1        154.3      74.1
u_preeq_3  eq_clip    5     693.9       530.5        144.2      48.3
u_preeq_3  eq_data    128   791.6       720.4        47.2       8.4
u_preeq_3  rst_n      1     707.1       292.0        153.0      45.5
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     281.2       119.7        70.8       10.1
u_preeq_3  scan_out   6     205.5       124.2        137.6      76.1
u_preeq_3  tap_addr   6     579.6       101.2        144.9      82.5
u_preeq_3  tap_read   1     631.9       393.5        239.9      139.5
u_preeq_3  tap_write  1     663.6       365.4        215.1      161.7
u_preeq_3  win_data   120   779.0       575.0        29.9       12.3
u_preeq_3  win_valid  1     661.9       390.1        214.0      74.1
u_preeq_4  eq_clip    5     721.5       530.5        125.0      48.3
u_preeq_4  eq_data    128   797.5       720.4        47.1       8.4
u_preeq_4  rst_n      1     701.7       292.0        161.0      45.5
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     303.9       119.7        68.7       10.1
u_preeq_4  scan_out   6     196.4       124.2        121.8      76.1
u_preeq_4  tap_addr   6     587.5       101.2        184.3      82.5
u_preeq_4  tap_read   1     619.9       393.5        250.6      139.5
u_preeq_4  tap_write  1     566.5       365.4        294.2      161.7
u_preeq_4  win_data   120   760.2       575.0        35.2       12.3
u_preeq_4  win_valid  1     594.9       390.1        271.7      74.1
u_preeq_5  eq_clip    5     822.1       530.5        48.2       48.3
u_preeq_5  eq_data    128   790.9       720.4        48.1       8.4
u_preeq_5  rst_n      1     685.6       292.0        178.6      45.5
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     336.4       119.7        44.6       10.1
u_preeq_5  scan_out   6     272.6       124.2        90.8       76.1
u_preeq_5  tap_addr   6     700.8       101.2        120.2      82.5
u_preeq_5  tap_read   1     701.7       393.5        184.9      139.5
u_preeq_5  tap_write  1     681.0       365.4        200.9      161.7
u_preeq_5  win_data   120   787.5       575.0        36.1       12.3
u_preeq_5  win_valid  1     711.8       390.1        171.9      74.1
u_preeq_6  eq_clip    5     817.0       530.5        48.0       48.3
u_preeq_6  eq_data    128   784.6       720.4        50.7       8.4
u_preeq_6  rst_n      1     711.7       292.0        151.8      45.5
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     340.0       119.7        46.9       10.1
u_preeq_6  scan_out   6     253.8       124.2        94.3       76.1
u_preeq_6  tap_addr   6     717.9       101.2        97.1       82.5
u_preeq_6  tap_read   1     713.7       393.5        172.5      139.5
u_preeq_6  tap_write  1     680.3       365.4        201.4      161.7
u_preeq_6  win_data   120   822.6       575.0        33.9       12.3
u_preeq_6  win_valid  1     757.2       390.1        128.9      74.1
u_preeq_7  eq_clip    5     699.6       530.5        141.4      48.3
u_preeq_7  eq_data    128   792.1       720.4        41.8       8.4
u_preeq_7  rst_n      1     702.7       292.0        157.4      45.5
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     298.9       119.7        53.7       10.1
u_preeq_7  scan_out   6     202.3       124.2        143.8      76.1
u_preeq_7  tap_addr   6     619.7       101.2        177.6      82.5
u_preeq_7  tap_read   1     625.8       393.5        245.8      139.5
u_preeq_7  tap_write  1     632.3       365.4        238.1      161.7
u_preeq_7  win_data   120   783.8       575.0        34.1       12.3
u_preeq_7  win_valid  1     743.3       390.1        143.2      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ====
