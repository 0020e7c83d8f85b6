.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_15 after its fourth repair round, with preeq_route_9,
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
u_preeq_0  eq_clip    5     558.3       530.5        153.5      48.3
u_preeq_0  eq_data    128   790.7       720.4        21.6       8.4
u_preeq_0  rst_n      1     721.4       292.0        143.2      45.5
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     274.5       119.7        56.9       10.1
u_preeq_0  scan_out   6     169.0       124.2        128.4      76.1
u_preeq_0  tap_addr   6     628.0       101.2        127.5      82.5
u_preeq_0  tap_read   1     622.5       393.5        250.9      139.5
u_preeq_0  tap_write  1     628.3       365.4        245.4      161.7
u_preeq_0  win_data   120   750.6       575.0        34.7       12.3
u_preeq_0  win_valid  1     573.1       390.1        288.2      74.1
u_preeq_1  eq_clip    5     757.0       530.5        101.8      48.3
u_preeq_1  eq_data    128   787.5       720.4        60.8       8.4
u_preeq_1  rst_n      1     699.7       292.0        166.6      45.5
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     319.5       119.7        47.6       10.1
u_preeq_1  scan_out   6     258.3       124.2        97.1       76.1
u_preeq_1  tap_addr   6     755.7       101.2        87.6       82.5
u_preeq_1  tap_read   1     707.6       393.5        182.1      139.5
u_preeq_1  tap_write  1     707.8       365.4        180.5      161.7
u_preeq_1  win_data   120   770.1       575.0        32.4       12.3
u_preeq_1  win_valid  1     713.2       390.1        173.5      74.1
u_preeq_2  eq_clip    5     757.8       530.5        93.6       48.3
u_preeq_2  eq_data    128   794.0       720.4        53.4       8.4
u_preeq_2  rst_n      1     726.6       292.0        142.1      45.5
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     321.8       119.7        56.8       10.1
u_preeq_2  scan_out   6     263.0       124.2        94.4       76.1
u_preeq_2  tap_addr   6     744.3       101.2        93.6       82.5
u_preeq_2  tap_read   1     731.9       393.5        159.3      139.5
u_preeq_2  tap_write  1     697.1       365.4        190.1      161.7
u_preeq_2  win_data   120   771.2       575.0        35.5       12.3
u_preeq_2  win_valid  1     755.2       390.1        133.1      74.1
u_preeq_3  eq_clip    5     703.9       530.5        144.7      48.3
u_preeq_3  eq_data    128   798.2       720.4        43.7       8.4
u_preeq_3  rst_n      1     717.0       292.0        146.8      45.5
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     288.8       119.7        81.0       10.1
u_preeq_3  scan_out   6     176.7       124.2        139.6      76.1
u_preeq_3  tap_addr   6     619.2       101.2        159.9      82.5
u_preeq_3  tap_read   1     611.1       393.5        258.5      139.5
u_preeq_3  tap_write  1     585.7       365.4        282.3      161.7
u_preeq_3  win_data   120   773.5       575.0        38.8       12.3
u_preeq_3  win_valid  1     652.2       390.1        225.8      74.1
u_preeq_4  eq_clip    5     678.0       530.5        136.7      48.3
u_preeq_4  eq_data    128   787.2       720.4        47.0       8.4
u_preeq_4  rst_n      1     722.4       292.0        140.7      45.5
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     303.8       119.7        53.9       10.1
u_preeq_4  scan_out   6     192.6       124.2        132.5      76.1
u_preeq_4  tap_addr   6     609.6       101.2        177.5      82.5
u_preeq_4  tap_read   1     634.7       393.5        237.6      139.5
u_preeq_4  tap_write  1     636.7       365.4        236.2      161.7
u_preeq_4  win_data   120   771.6       575.0        24.6       12.3
u_preeq_4  win_valid  1     621.8       390.1        246.7      74.1
u_preeq_5  eq_clip    5     805.3       530.5        64.2       48.3
u_preeq_5  eq_data    128   783.5       720.4        63.3       8.4
u_preeq_5  rst_n      1     707.5       292.0        158.0      45.5
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     348.7       119.7        38.0       10.1
u_preeq_5  scan_out   6     260.2       124.2        96.0       76.1
u_preeq_5  tap_addr   6     722.0       101.2        106.8      82.5
u_preeq_5  tap_read   1     720.9       393.5        167.7      139.5
u_preeq_5  tap_write  1     706.0       365.4        181.6      161.7
u_preeq_5  win_data   120   795.0       575.0        26.2       12.3
u_preeq_5  win_valid  1     721.0       390.1        164.6      74.1
u_preeq_6  eq_clip    5     801.4       530.5        59.9       48.3
u_preeq_6  eq_data    128   777.0       720.4        57.8       8.4
u_preeq_6  rst_n      1     727.1       292.0        139.6      45.5
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     345.9       119.7        42.8       10.1
u_preeq_6  scan_out   6     247.7       124.2        95.5       76.1
u_preeq_6  tap_addr   6     733.2       101.2        90.5       82.5
u_preeq_6  tap_read   1     725.7       393.5        161.7      139.5
u_preeq_6  tap_write  1     702.4       365.4        183.7      161.7
u_preeq_6  win_data   120   832.4       575.0        23.8       12.3
u_preeq_6  win_valid  1     771.6       390.1        116.4      74.1
u_preeq_7  eq_clip    5     663.0       530.5        149.6      48.3
u_preeq_7  eq_data    128   786.7       720.4        45.5       8.4
u_preeq_7  rst_n      1     721.8       292.0        141.0      45.5
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     308.0       119.7        62.9       10.1
u_preeq_7  scan_out   6     206.0       124.2        137.4      76.1
u_preeq_7  tap_addr   6     623.7       101.2        158.2      82.5
u_preeq_7  tap_read   1     627.7       393.5        246.4      139.5
u_preeq_7  tap_write  1     686.5       365.4        197.2      161.7
u_preeq_7  win_data   120   783.4       575.0        23.4       12.3
u_preeq_7  win_valid  1     667.8       390.1        211.5      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ====
