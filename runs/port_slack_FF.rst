.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_8 and preeq_route_3.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ========
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ========
u_preeq_0  eq_clip    5     585.1       223.9        188.8      71.4
u_preeq_0  eq_data    128   248.4       201.1        83.2       51.2
u_preeq_0  rst_n      1     433.5       261.1        374.0      41.1
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     303.1       241.1        43.7       41.4
u_preeq_0  scan_out   6     176.9       215.6        159.9      58.4
u_preeq_0  tap_addr   6     597.4       262.3        77.1       38.8
u_preeq_0  tap_read   1     694.7       248.8        191.5      50.5
u_preeq_0  tap_write  1     528.9       248.8        323.9      51.8
u_preeq_0  win_data   120   432.8       254.3        25.9       34.7
u_preeq_0  win_valid  1     591.1       244.5        278.4      54.1
u_preeq_1  eq_clip    5     812.6       223.9        59.9       71.4
u_preeq_1  eq_data    128   800.4       201.1        27.7       51.2
u_preeq_1  rst_n      1     654.4       261.1        202.1      41.1
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     348.2       241.1        33.7       41.4
u_preeq_1  scan_out   6     265.4       215.6        94.0       58.4
u_preeq_1  tap_addr   6     518.7       262.3        145.1      38.8
u_preeq_1  tap_read   1     762.5       248.8        133.2      50.5
u_preeq_1  tap_write  1     696.9       248.8        193.1      51.8
u_preeq_1  win_data   120   798.3       254.3        8.9        34.7
u_preeq_1  win_valid  1     667.9       244.5        218.5      54.1
u_preeq_2  eq_clip    5     817.4       223.9        51.8       71.4
u_preeq_2  eq_data    128   797.8       201.1        2.8        51.2
u_preeq_2  rst_n      1     695.5       261.1        169.9      41.1
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     339.0       241.1        37.2       41.4
u_preeq_2  scan_out   6     271.3       215.6        95.6       58.4
u_preeq_2  tap_addr   6     491.1       262.3        163.9      38.8
u_preeq_2  tap_read   1     732.0       248.8        162.1      50.5
u_preeq_2  tap_write  1     646.5       248.8        236.3      51.8
u_preeq_2  win_data   120   797.1       254.3        10.9       34.7
u_preeq_2  win_valid  1     710.5       244.5        179.0      54.1
u_preeq_3  eq_clip    5     644.7       223.9        168.4      71.4
u_preeq_3  eq_data    128   803.3       201.1        10.8       51.2
u_preeq_3  rst_n      1     423.1       261.1        384.4      41.1
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     265.7       241.1        65.7       41.4
u_preeq_3  scan_out   6     169.9       215.6        155.6      58.4
u_preeq_3  tap_addr   6     328.2       262.3        248.8      38.8
u_preeq_3  tap_read   1     610.3       248.8        264.4      50.5
u_preeq_3  tap_write  1     577.9       248.8        289.9      51.8
u_preeq_3  win_data   120   493.3       254.3        81.2       34.7
u_preeq_3  win_valid  1     647.1       244.5        233.9      54.1
u_preeq_4  eq_clip    5     612.4       223.9        191.8      71.4
u_preeq_4  eq_data    128   293.4       201.1        76.0       51.2
u_preeq_4  rst_n      1     658.5       261.1        187.3      41.1
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     346.2       241.1        24.3       41.4
u_preeq_4  scan_out   6     178.2       215.6        152.2      58.4
u_preeq_4  tap_addr   6     653.3       262.3        142.9      38.8
u_preeq_4  tap_read   1     670.3       248.8        210.3      50.5
u_preeq_4  tap_write  1     696.2       248.8        189.5      51.8
u_preeq_4  win_data   120   560.0       254.3        22.3       34.7
u_preeq_4  win_valid  1     599.6       244.5        270.5      54.1
u_preeq_5  eq_clip    5     791.0       223.9        79.5       71.4
u_preeq_5  eq_data    128   784.8       201.1        35.7       51.2
u_preeq_5  rst_n      1     795.5       261.1        78.1       41.1
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     349.3       241.1        23.3       41.4
u_preeq_5  scan_out   6     271.1       215.6        101.5      58.4
u_preeq_5  tap_addr   6     510.0       262.3        272.9      38.8
u_preeq_5  tap_read   1     757.8       248.8        137.4      50.5
u_preeq_5  tap_write  1     762.8       248.8        133.3      51.8
u_preeq_5  win_data   120   821.9       254.3        3.0        34.7
u_preeq_5  win_valid  1     687.1       244.5        200.5      54.1
u_preeq_6  eq_clip    5     812.6       223.9        60.2       71.4
u_preeq_6  eq_data    128   794.1       201.1        -64.0      51.2        negative
u_preeq_6  rst_n      1     816.4       261.1        56.8       41.1
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     354.9       241.1        31.4       41.4
u_preeq_6  scan_out   6     272.1       215.6        92.2       58.4
u_preeq_6  tap_addr   6     499.6       262.3        284.3      38.8
u_preeq_6  tap_read   1     715.6       248.8        177.8      50.5
u_preeq_6  tap_write  1     720.7       248.8        173.8      51.8
u_preeq_6  win_data   120   801.7       254.3        10.2       34.7
u_preeq_6  win_valid  1     719.4       244.5        169.9      54.1
u_preeq_7  eq_clip    5     624.7       223.9        177.4      71.4
u_preeq_7  eq_data    128   785.3       201.1        -20.3      51.2        negative
u_preeq_7  rst_n      1     630.4       261.1        215.4      41.1
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     304.8       241.1        62.6       41.4
u_preeq_7  scan_out   6     210.6       215.6        150.6      58.4
u_preeq_7  tap_addr   6     424.7       262.3        309.8      38.8
u_preeq_7  tap_read   1     650.1       248.8        231.2      50.5
u_preeq_7  tap_write  1     583.9       248.8        285.1      51.8
u_preeq_7  win_data   120   517.8       254.3        44.9       34.7
u_preeq_7  win_valid  1     646.1       244.5        234.0      54.1
=========  =========  ====  ==========  ===========  =========  ==========  ========
