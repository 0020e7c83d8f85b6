.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_9 and preeq_route_3, first budget.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ========
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ========
u_preeq_0  eq_clip    5     710.3       223.9        142.2      71.4
u_preeq_0  eq_data    128   819.1       201.1        -2.6       51.2        negative
u_preeq_0  rst_n      1     553.7       261.1        284.1      41.1
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     256.1       241.1        67.3       41.4
u_preeq_0  scan_out   6     195.3       215.6        160.1      58.4
u_preeq_0  tap_addr   6     486.0       262.3        199.1      38.8
u_preeq_0  tap_read   1     645.2       248.8        234.0      50.5
u_preeq_0  tap_write  1     627.1       248.8        249.7      51.8
u_preeq_0  win_data   120   796.1       254.3        15.3       34.7
u_preeq_0  win_valid  1     605.3       244.5        267.7      54.1
u_preeq_1  eq_clip    5     764.9       223.9        94.4       71.4
u_preeq_1  eq_data    128   787.7       201.1        35.1       51.2
u_preeq_1  rst_n      1     634.6       261.1        221.6      41.1
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     352.7       241.1        23.2       41.4
u_preeq_1  scan_out   6     254.5       215.6        100.1      58.4
u_preeq_1  tap_addr   6     592.0       262.3        139.8      38.8
u_preeq_1  tap_read   1     722.9       248.8        170.0      50.5
u_preeq_1  tap_write  1     723.9       248.8        171.5      51.8
u_preeq_1  win_data   120   859.1       254.3        -0.6       34.7        negative
u_preeq_1  win_valid  1     686.0       244.5        202.4      54.1
u_preeq_2  eq_clip    5     766.6       223.9        64.7       71.4
u_preeq_2  eq_data    128   799.6       201.1        28.5       51.2
u_preeq_2  rst_n      1     652.3       261.1        209.6      41.1
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     324.7       241.1        34.9       41.4
u_preeq_2  scan_out   6     274.0       215.6        104.0      58.4
u_preeq_2  tap_addr   6     555.3       262.3        189.9      38.8
u_preeq_2  tap_read   1     676.7       248.8        212.6      50.5
u_preeq_2  tap_write  1     683.8       248.8        208.4      51.8
u_preeq_2  win_data   120   814.6       254.3        10.1       34.7
u_preeq_2  win_valid  1     711.3       244.5        180.5      54.1
u_preeq_3  eq_clip    5     721.6       223.9        136.6      71.4
u_preeq_3  eq_data    128   802.3       201.1        10.3       51.2
u_preeq_3  rst_n      1     602.0       261.1        244.0      41.1
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     275.1       241.1        76.5       41.4
u_preeq_3  scan_out   6     165.3       215.6        156.2      58.4
u_preeq_3  tap_addr   6     434.3       262.3        264.1      38.8
u_preeq_3  tap_read   1     593.9       248.8        277.7      50.5
u_preeq_3  tap_write  1     599.9       248.8        274.2      51.8
u_preeq_3  win_data   120   794.2       254.3        10.1       34.7
u_preeq_3  win_valid  1     643.8       244.5        235.0      54.1
u_preeq_4  eq_clip    5     626.4       223.9        167.5      71.4
u_preeq_4  eq_data    128   810.6       201.1        -7.5       51.2        negative
u_preeq_4  rst_n      1     733.5       261.1        130.4      41.1
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     295.7       241.1        42.0       41.4
u_preeq_4  scan_out   6     207.5       215.6        131.9      58.4
u_preeq_4  tap_addr   6     467.6       262.3        156.7      38.8
u_preeq_4  tap_read   1     683.7       248.8        202.6      50.5
u_preeq_4  tap_write  1     572.0       248.8        293.9      51.8
u_preeq_4  win_data   120   778.0       254.3        22.4       34.7
u_preeq_4  win_valid  1     605.2       244.5        267.4      54.1
u_preeq_5  eq_clip    5     794.2       223.9        74.4       71.4
u_preeq_5  eq_data    128   779.7       201.1        43.5       51.2
u_preeq_5  rst_n      1     816.7       261.1        57.5       41.1
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     365.3       241.1        2.7        41.4
u_preeq_5  scan_out   6     246.4       215.6        104.4      58.4
u_preeq_5  tap_addr   6     415.0       262.3        100.1      38.8
u_preeq_5  tap_read   1     744.4       248.8        148.9      50.5
u_preeq_5  tap_write  1     694.9       248.8        194.8      51.8
u_preeq_5  win_data   120   866.4       254.3        -4.5       34.7        negative
u_preeq_5  win_valid  1     758.8       244.5        131.3      54.1
u_preeq_6  eq_clip    5     805.3       223.9        59.2       71.4
u_preeq_6  eq_data    128   785.3       201.1        37.2       51.2
u_preeq_6  rst_n      1     781.9       261.1        88.2       41.1
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     356.6       241.1        17.7       41.4
u_preeq_6  scan_out   6     249.9       215.6        102.5      58.4
u_preeq_6  tap_addr   6     409.5       262.3        146.2      38.8
u_preeq_6  tap_read   1     705.0       248.8        186.1      50.5
u_preeq_6  tap_write  1     636.7       248.8        244.0      51.8
u_preeq_6  win_data   120   855.5       254.3        1.2        34.7
u_preeq_6  win_valid  1     780.8       244.5        84.3       54.1
u_preeq_7  eq_clip    5     693.1       223.9        135.5      71.4
u_preeq_7  eq_data    128   791.8       201.1        16.2       51.2
u_preeq_7  rst_n      1     692.5       261.1        166.6      41.1
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     314.3       241.1        51.3       41.4
u_preeq_7  scan_out   6     206.0       215.6        142.3      58.4
u_preeq_7  tap_addr   6     373.9       262.3        198.1      38.8
u_preeq_7  tap_read   1     631.7       248.8        246.0      50.5
u_preeq_7  tap_write  1     579.8       248.8        289.0      51.8
u_preeq_7  win_data   120   793.7       254.3        6.8        34.7
u_preeq_7  win_valid  1     734.7       244.5        157.3      54.1
=========  =========  ====  ==========  ===========  =========  ==========  ========
