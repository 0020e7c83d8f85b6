.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_18 after its fourth repair round, with preeq_route_9,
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
u_preeq_0  eq_clip    5     548.6       530.5        228.3      48.3
u_preeq_0  eq_data    128   801.9       720.4        38.3       8.4
u_preeq_0  rst_n      1     703.3       292.0        160.0      45.5
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     258.4       119.7        88.6       10.1
u_preeq_0  scan_out   6     214.3       124.2        126.0      76.1
u_preeq_0  tap_addr   6     688.0       101.2        151.7      82.5
u_preeq_0  tap_read   1     511.1       393.5        340.8      139.5
u_preeq_0  tap_write  1     613.8       365.4        255.3      161.7
u_preeq_0  win_data   120   757.6       575.0        44.3       12.3
u_preeq_0  win_valid  1     604.2       390.1        265.4      74.1
u_preeq_1  eq_clip    5     757.9       530.5        100.5      48.3
u_preeq_1  eq_data    128   791.3       720.4        57.2       8.4
u_preeq_1  rst_n      1     696.0       292.0        167.9      45.5
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     336.7       119.7        44.2       10.1
u_preeq_1  scan_out   6     269.2       124.2        97.2       76.1
u_preeq_1  tap_addr   6     757.3       101.2        85.6       82.5
u_preeq_1  tap_read   1     650.1       393.5        227.1      139.5
u_preeq_1  tap_write  1     676.7       365.4        206.5      161.7
u_preeq_1  win_data   120   776.5       575.0        32.2       12.3
u_preeq_1  win_valid  1     706.8       390.1        178.5      74.1
u_preeq_2  eq_clip    5     754.7       530.5        92.9       48.3
u_preeq_2  eq_data    128   798.1       720.4        47.2       8.4
u_preeq_2  rst_n      1     713.3       292.0        151.1      45.5
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     310.1       119.7        50.2       10.1
u_preeq_2  scan_out   6     253.7       124.2        101.1      76.1
u_preeq_2  tap_addr   6     751.9       101.2        85.4       82.5
u_preeq_2  tap_read   1     701.8       393.5        184.8      139.5
u_preeq_2  tap_write  1     701.6       365.4        184.6      161.7
u_preeq_2  win_data   120   807.1       575.0        37.1       12.3
u_preeq_2  win_valid  1     738.6       390.1        148.4      74.1
u_preeq_3  eq_clip    5     693.8       530.5        144.8      48.3
u_preeq_3  eq_data    128   791.0       720.4        47.4       8.4
u_preeq_3  rst_n      1     706.3       292.0        153.7      45.5
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     290.8       119.7        66.5       10.1
u_preeq_3  scan_out   6     170.8       124.2        144.0      76.1
u_preeq_3  tap_addr   6     587.3       101.2        145.3      82.5
u_preeq_3  tap_read   1     634.6       393.5        236.5      139.5
u_preeq_3  tap_write  1     664.0       365.4        214.7      161.7
u_preeq_3  win_data   120   780.1       575.0        30.5       12.3
u_preeq_3  win_valid  1     666.8       390.1        209.8      74.1
u_preeq_4  eq_clip    5     705.2       530.5        125.3      48.3
u_preeq_4  eq_data    128   791.3       720.4        52.6       8.4
u_preeq_4  rst_n      1     706.5       292.0        155.5      45.5
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     297.3       119.7        62.2       10.1
u_preeq_4  scan_out   6     204.8       124.2        127.8      76.1
u_preeq_4  tap_addr   6     577.7       101.2        178.1      82.5
u_preeq_4  tap_read   1     626.2       393.5        244.4      139.5
u_preeq_4  tap_write  1     556.3       365.4        301.5      161.7
u_preeq_4  win_data   120   765.7       575.0        29.1       12.3
u_preeq_4  win_valid  1     620.3       390.1        249.3      74.1
u_preeq_5  eq_clip    5     822.1       530.5        48.3       48.3
u_preeq_5  eq_data    128   790.9       720.4        48.0       8.4
u_preeq_5  rst_n      1     684.9       292.0        179.2      45.5
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     334.8       119.7        46.4       10.1
u_preeq_5  scan_out   6     274.1       124.2        91.1       76.1
u_preeq_5  tap_addr   6     705.3       101.2        120.1      82.5
u_preeq_5  tap_read   1     705.7       393.5        181.2      139.5
u_preeq_5  tap_write  1     678.8       365.4        204.1      161.7
u_preeq_5  win_data   120   788.3       575.0        36.0       12.3
u_preeq_5  win_valid  1     703.4       390.1        180.3      74.1
u_preeq_6  eq_clip    5     817.0       530.5        48.0       48.3
u_preeq_6  eq_data    128   784.6       720.4        50.7       8.4
u_preeq_6  rst_n      1     711.8       292.0        151.8      45.5
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     336.7       119.7        46.7       10.1
u_preeq_6  scan_out   6     255.3       124.2        94.5       76.1
u_preeq_6  tap_addr   6     715.6       101.2        97.1       82.5
u_preeq_6  tap_read   1     717.8       393.5        168.4      139.5
u_preeq_6  tap_write  1     678.6       365.4        204.0      161.7
u_preeq_6  win_data   120   822.7       575.0        33.9       12.3
u_preeq_6  win_valid  1     757.2       390.1        128.9      74.1
u_preeq_7  eq_clip    5     663.8       530.5        149.3      48.3
u_preeq_7  eq_data    128   792.7       720.4        41.3       8.4
u_preeq_7  rst_n      1     701.6       292.0        158.4      45.5
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     296.6       119.7        53.1       10.1
u_preeq_7  scan_out   6     202.8       124.2        144.4      76.1
u_preeq_7  tap_addr   6     629.4       101.2        175.2      82.5
u_preeq_7  tap_read   1     634.8       393.5        238.4      139.5
u_preeq_7  tap_write  1     649.6       365.4        223.9      161.7
u_preeq_7  win_data   120   782.4       575.0        34.7       12.3
u_preeq_7  win_valid  1     744.6       390.1        142.0      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ====
