.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_15 after its fifth repair round, with preeq_route_9,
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
u_preeq_0  eq_clip    5     558.8       530.5        153.5      48.3
u_preeq_0  eq_data    128   790.4       720.4        7.0        8.4
u_preeq_0  rst_n      1     730.9       292.0        133.7      45.5
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     278.6       119.7        53.3       10.1
u_preeq_0  scan_out   6     197.8       124.2        128.0      76.1
u_preeq_0  tap_addr   6     627.8       101.2        127.5      82.5
u_preeq_0  tap_read   1     621.5       393.5        251.7      139.5
u_preeq_0  tap_write  1     625.3       365.4        247.8      161.7
u_preeq_0  win_data   120   735.3       575.0        34.5       12.3
u_preeq_0  win_valid  1     575.3       390.1        286.4      74.1
u_preeq_1  eq_clip    5     757.0       530.5        100.7      48.3
u_preeq_1  eq_data    128   787.5       720.4        60.8       8.4
u_preeq_1  rst_n      1     702.4       292.0        164.0      45.5
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     319.5       119.7        47.7       10.1
u_preeq_1  scan_out   6     258.3       124.2        97.0       76.1
u_preeq_1  tap_addr   6     755.7       101.2        87.6       82.5
u_preeq_1  tap_read   1     707.7       393.5        182.1      139.5
u_preeq_1  tap_write  1     707.8       365.4        180.5      161.7
u_preeq_1  win_data   120   770.1       575.0        32.4       12.3
u_preeq_1  win_valid  1     713.6       390.1        173.1      74.1
u_preeq_2  eq_clip    5     757.8       530.5        93.6       48.3
u_preeq_2  eq_data    128   794.0       720.4        53.4       8.4
u_preeq_2  rst_n      1     727.3       292.0        141.4      45.5
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     321.8       119.7        56.9       10.1
u_preeq_2  scan_out   6     263.0       124.2        94.3       76.1
u_preeq_2  tap_addr   6     744.3       101.2        93.6       82.5
u_preeq_2  tap_read   1     731.9       393.5        159.3      139.5
u_preeq_2  tap_write  1     697.1       365.4        190.1      161.7
u_preeq_2  win_data   120   771.7       575.0        29.2       12.3
u_preeq_2  win_valid  1     755.2       390.1        133.1      74.1
u_preeq_3  eq_clip    5     703.9       530.5        144.7      48.3
u_preeq_3  eq_data    128   798.2       720.4        43.8       8.4
u_preeq_3  rst_n      1     717.8       292.0        146.0      45.5
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     288.8       119.7        81.1       10.1
u_preeq_3  scan_out   6     176.6       124.2        139.5      76.1
u_preeq_3  tap_addr   6     619.2       101.2        159.9      82.5
u_preeq_3  tap_read   1     611.1       393.5        258.5      139.5
u_preeq_3  tap_write  1     585.7       365.4        282.3      161.7
u_preeq_3  win_data   120   773.5       575.0        38.8       12.3
u_preeq_3  win_valid  1     652.2       390.1        225.8      74.1
u_preeq_4  eq_clip    5     678.0       530.5        136.7      48.3
u_preeq_4  eq_data    128   785.6       720.4        48.7       8.4
u_preeq_4  rst_n      1     732.3       292.0        131.3      45.5
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     303.8       119.7        54.0       10.1
u_preeq_4  scan_out   6     192.6       124.2        132.4      76.1
u_preeq_4  tap_addr   6     609.5       101.2        177.3      82.5
u_preeq_4  tap_read   1     634.7       393.5        237.6      139.5
u_preeq_4  tap_write  1     636.9       365.4        236.0      161.7
u_preeq_4  win_data   120   746.0       575.0        23.0       12.3
u_preeq_4  win_valid  1     621.8       390.1        246.7      74.1
u_preeq_5  eq_clip    5     805.3       530.5        64.2       48.3
u_preeq_5  eq_data    128   783.6       720.4        63.3       8.4
u_preeq_5  rst_n      1     710.1       292.0        155.4      45.5
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     348.7       119.7        38.1       10.1
u_preeq_5  scan_out   6     260.2       124.2        95.9       76.1
u_preeq_5  tap_addr   6     721.9       101.2        106.8      82.5
u_preeq_5  tap_read   1     720.9       393.5        167.7      139.5
u_preeq_5  tap_write  1     706.2       365.4        181.4      161.7
u_preeq_5  win_data   120   795.0       575.0        26.2       12.3
u_preeq_5  win_valid  1     721.0       390.1        164.6      74.1
u_preeq_6  eq_clip    5     801.4       530.5        59.9       48.3
u_preeq_6  eq_data    128   777.0       720.4        57.8       8.4
u_preeq_6  rst_n      1     727.9       292.0        138.9      45.5
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     346.0       119.7        42.9       10.1
u_preeq_6  scan_out   6     247.7       124.2        95.4       76.1
u_preeq_6  tap_addr   6     733.2       101.2        90.5       82.5
u_preeq_6  tap_read   1     725.7       393.5        161.7      139.5
u_preeq_6  tap_write  1     702.6       365.4        183.5      161.7
u_preeq_6  win_data   120   832.4       575.0        23.8       12.3
u_preeq_6  win_valid  1     771.6       390.1        116.4      74.1
u_preeq_7  eq_clip    5     663.1       530.5        149.5      48.3
u_preeq_7  eq_data    128   786.7       720.4        45.5       8.4
u_preeq_7  rst_n      1     722.6       292.0        140.2      45.5
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     307.9       119.7        63.7       10.1
u_preeq_7  scan_out   6     206.1       124.2        135.9      76.1
u_preeq_7  tap_addr   6     646.8       101.2        158.8      82.5
u_preeq_7  tap_read   1     625.8       393.5        248.0      139.5
u_preeq_7  tap_write  1     686.5       365.4        197.2      161.7
u_preeq_7  win_data   120   784.7       575.0        23.4       12.3
u_preeq_7  win_valid  1     667.0       390.1        212.3      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ====
