.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_10 and preeq_route_4, second budget.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     713.0       532.0        75.9       44.3
u_preeq_0  eq_data    128   768.9       719.0        51.0       8.8
u_preeq_0  rst_n      1     473.5       292.6        348.0      45.9
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     264.7       85.5         79.9       3.8
u_preeq_0  scan_out   6     189.2       116.5        129.7      95.2
u_preeq_0  tap_addr   6     520.4       101.5        206.8      89.1
u_preeq_0  tap_read   1     628.7       392.2        240.9      142.1
u_preeq_0  tap_write  1     674.1       365.3        214.3      161.5
u_preeq_0  win_data   120   800.0       575.5        9.3        13.8
u_preeq_0  win_valid  1     636.2       390.2        232.9      75.7
u_preeq_1  eq_clip    5     764.9       532.0        99.9       44.3
u_preeq_1  eq_data    128   787.9       719.0        57.3       8.8
u_preeq_1  rst_n      1     649.0       292.6        207.6      45.9
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     346.2       85.5         28.5       3.8
u_preeq_1  scan_out   6     265.4       116.5        105.0      95.2
u_preeq_1  tap_addr   6     588.7       101.5        125.4      89.1
u_preeq_1  tap_read   1     760.4       392.2        123.8      142.1
u_preeq_1  tap_write  1     758.5       365.3        137.2      161.5
u_preeq_1  win_data   120   827.6       575.5        32.7       13.8
u_preeq_1  win_valid  1     706.5       390.2        173.4      75.7
u_preeq_2  eq_clip    5     772.1       532.0        75.5       44.3
u_preeq_2  eq_data    128   789.6       719.0        55.4       8.8
u_preeq_2  rst_n      1     692.7       292.6        172.9      45.9
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     320.3       85.5         35.2       3.8
u_preeq_2  scan_out   6     275.4       116.5        102.0      95.2
u_preeq_2  tap_addr   6     567.6       101.5        150.1      89.1
u_preeq_2  tap_read   1     730.5       392.2        152.0      142.1
u_preeq_2  tap_write  1     713.1       365.3        181.0      161.5
u_preeq_2  win_data   120   792.5       575.5        38.7       13.8
u_preeq_2  win_valid  1     741.7       390.2        139.8      75.7
u_preeq_3  eq_clip    5     710.8       532.0        49.1       44.3
u_preeq_3  eq_data    128   785.6       719.0        44.6       8.8
u_preeq_3  rst_n      1     426.0       292.6        380.6      45.9
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     285.8       85.5         60.8       3.8
u_preeq_3  scan_out   6     187.4       116.5        154.0      95.2
u_preeq_3  tap_addr   6     510.4       101.5        233.1      89.1
u_preeq_3  tap_read   1     657.7       392.2        213.1      142.1
u_preeq_3  tap_write  1     628.2       365.3        248.5      161.5
u_preeq_3  win_data   120   783.5       575.5        21.3       13.8
u_preeq_3  win_valid  1     645.8       390.2        225.4      75.7
u_preeq_4  eq_clip    5     664.2       532.0        138.0      44.3
u_preeq_4  eq_data    128   758.8       719.0        59.5       8.8
u_preeq_4  rst_n      1     721.7       292.6        142.7      45.9
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     302.4       85.5         72.4       3.8
u_preeq_4  scan_out   6     234.2       116.5        137.9      95.2
u_preeq_4  tap_addr   6     611.2       101.5        126.1      89.1
u_preeq_4  tap_read   1     658.1       392.2        216.9      142.1
u_preeq_4  tap_write  1     644.9       365.3        238.6      161.5
u_preeq_4  win_data   120   775.3       575.5        11.9       13.8
u_preeq_4  win_valid  1     653.2       390.2        219.3      75.7
u_preeq_5  eq_clip    5     795.0       532.0        77.1       44.3
u_preeq_5  eq_data    128   774.9       719.0        64.2       8.8
u_preeq_5  rst_n      1     836.3       292.6        38.8       45.9
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     364.2       85.5         14.7       3.8
u_preeq_5  scan_out   6     259.4       116.5        112.5      95.2
u_preeq_5  tap_addr   6     569.3       101.5        78.5       89.1
u_preeq_5  tap_read   1     776.9       392.2        90.5       142.1
u_preeq_5  tap_write  1     762.9       365.3        132.0      161.5
u_preeq_5  win_data   120   838.2       575.5        21.1       13.8
u_preeq_5  win_valid  1     730.6       390.2        148.7      75.7
u_preeq_6  eq_clip    5     815.2       532.0        57.4       44.3
u_preeq_6  eq_data    128   783.3       719.0        54.4       8.8
u_preeq_6  rst_n      1     799.1       292.6        74.9       45.9
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     344.0       85.5         28.1       3.8
u_preeq_6  scan_out   6     269.6       116.5        106.4      95.2
u_preeq_6  tap_addr   6     555.9       101.5        126.5      89.1
u_preeq_6  tap_read   1     731.7       392.2        150.5      142.1
u_preeq_6  tap_write  1     713.5       365.3        179.8      161.5
u_preeq_6  win_data   120   820.4       575.5        32.4       13.8
u_preeq_6  win_valid  1     754.4       390.2        127.0      75.7
u_preeq_7  eq_clip    5     693.9       532.0        146.9      44.3
u_preeq_7  eq_data    128   778.5       719.0        49.3       8.8
u_preeq_7  rst_n      1     744.1       292.6        119.7      45.9
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     297.6       85.5         57.5       3.8
u_preeq_7  scan_out   6     190.1       116.5        157.6      95.2
u_preeq_7  tap_addr   6     481.7       101.5        181.5      89.1
u_preeq_7  tap_read   1     666.3       392.2        206.0      142.1
u_preeq_7  tap_write  1     629.0       365.3        247.7      161.5
u_preeq_7  win_data   120   788.7       575.5        24.8       13.8
u_preeq_7  win_valid  1     720.7       390.2        160.6      75.7
=========  =========  ====  ==========  ===========  =========  ==========  ====
