.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on the sign-off run of shaper_route_5 and preeq_route_2.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ========
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ========
u_preeq_0  eq_clip    5     325.9       224.7        390.8      72.9
u_preeq_0  eq_data    128   -442.7      202.0        283.9      52.1        negative
u_preeq_0  rst_n      1     127.0       260.3        529.5      40.2
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     400.7       240.4        -91.6      40.1        negative
u_preeq_0  scan_out   6     9.8         218.0        292.1      59.3
u_preeq_0  tap_addr   6     730.6       261.5        -55.3      37.9        negative
u_preeq_0  tap_read   1     813.6       247.9        -31.7      49.8        negative
u_preeq_0  tap_write  1     846.9       247.9        -57.9      50.9        negative
u_preeq_0  win_data   120   682.9       253.4        -269.0     33.9        negative
u_preeq_0  win_valid  1     795.2       243.6        -14.5      53.3        negative
u_preeq_1  eq_clip    5     809.5       224.7        28.3       72.9
u_preeq_1  eq_data    128   776.1       202.0        1.8        52.1
u_preeq_1  rst_n      1     671.9       260.3        164.2      40.2
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     212.6       240.4        125.4      40.1
u_preeq_1  scan_out   6     382.1       218.0        -6.5       59.3        negative
u_preeq_1  tap_addr   6     637.3       261.5        154.1      37.9
u_preeq_1  tap_read   1     693.5       247.9        186.1      49.8
u_preeq_1  tap_write  1     711.0       247.9        171.6      50.9
u_preeq_1  win_data   120   764.0       253.4        14.3       33.9
u_preeq_1  win_valid  1     600.9       243.6        264.7      53.3
u_preeq_2  eq_clip    5     801.9       224.7        43.9       72.9
u_preeq_2  eq_data    128   758.8       202.0        -8.4       52.1        negative
u_preeq_2  rst_n      1     735.7       260.3        109.6      40.2
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     185.6       240.4        151.8      40.1
u_preeq_2  scan_out   6     371.3       218.0        -7.5       59.3        negative
u_preeq_2  tap_addr   6     682.0       261.5        100.8      37.9
u_preeq_2  tap_read   1     649.3       247.9        225.2      49.8
u_preeq_2  tap_write  1     687.5       247.9        193.5      50.9
u_preeq_2  win_data   120   770.9       253.4        18.5       33.9
u_preeq_2  win_valid  1     650.8       243.6        222.7      53.3
u_preeq_3  eq_clip    5     258.0       224.7        443.5      72.9
u_preeq_3  eq_data    128   360.8       202.0        263.6      52.1
u_preeq_3  rst_n      1     -375.6      260.3        919.8      40.2        negative
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     437.6       240.4        -146.6     40.1        negative
u_preeq_3  scan_out   6     -52.1       218.0        325.1      59.3        negative
u_preeq_3  tap_addr   6     795.3       261.5        -126.8     37.9        negative
u_preeq_3  tap_read   1     779.6       247.9        -16.0      49.8        negative
u_preeq_3  tap_write  1     787.2       247.9        -20.5      50.9        negative
u_preeq_3  win_data   120   698.4       253.4        -239.6     33.9        negative
u_preeq_3  win_valid  1     787.4       243.6        -23.8      53.3        negative
u_preeq_4  eq_clip    5     332.4       224.7        385.8      72.9
u_preeq_4  eq_data    128   156.9       202.0        328.5      52.1
u_preeq_4  rst_n      1     791.7       260.3        -17.1      40.2        negative
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     429.0       240.4        -114.0     40.1        negative
u_preeq_4  scan_out   6     32.6        218.0        276.5      59.3
u_preeq_4  tap_addr   6     796.4       261.5        -67.4      37.9        negative
u_preeq_4  tap_read   1     949.3       247.9        -82.7      49.8        negative
u_preeq_4  tap_write  1     767.7       247.9        4.5        50.9
u_preeq_4  win_data   120   748.2       253.4        -266.3     33.9        negative
u_preeq_4  win_valid  1     653.7       243.6        172.9      53.3
u_preeq_5  eq_clip    5     661.6       224.7        165.1      72.9
u_preeq_5  eq_data    128   649.2       202.0        113.8      52.1
u_preeq_5  rst_n      1     866.7       260.3        -31.1      40.2        negative
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     317.3       240.4        16.1       40.1
u_preeq_5  scan_out   6     276.5       218.0        103.3      59.3
u_preeq_5  tap_addr   6     732.8       261.5        52.7       37.9
u_preeq_5  tap_read   1     822.5       247.9        7.7        49.8
u_preeq_5  tap_write  1     755.2       247.9        69.2       50.9
u_preeq_5  win_data   120   878.4       253.4        -100.6     33.9        negative
u_preeq_5  win_valid  1     636.3       243.6        216.9      53.3
u_preeq_6  eq_clip    5     655.5       224.7        149.6      72.9
u_preeq_6  eq_data    128   291.0       202.0        104.6      52.1
u_preeq_6  rst_n      1     845.5       260.3        -9.8       40.2        negative
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     316.9       240.4        28.4       40.1
u_preeq_6  scan_out   6     231.2       218.0        95.3       59.3
u_preeq_6  tap_addr   6     785.0       261.5        6.9        37.9
u_preeq_6  tap_read   1     798.6       247.9        30.1       49.8
u_preeq_6  tap_write  1     729.1       247.9        142.1      50.9
u_preeq_6  win_data   120   832.3       253.4        -100.2     33.9        negative
u_preeq_6  win_valid  1     695.0       243.6        168.0      53.3
u_preeq_7  eq_clip    5     247.9       224.7        381.6      72.9
u_preeq_7  eq_data    128   421.7       202.0        217.8      52.1
u_preeq_7  rst_n      1     741.6       260.3        33.8       40.2
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     408.0       240.4        -100.2     40.1        negative
u_preeq_7  scan_out   6     66.7        218.0        261.7      59.3
u_preeq_7  tap_addr   6     766.6       261.5        -71.8      37.9        negative
u_preeq_7  tap_read   1     820.4       247.9        -26.5      49.8        negative
u_preeq_7  tap_write  1     736.1       247.9        42.4       50.9
u_preeq_7  win_data   120   585.7       253.4        -219.5     33.9        negative
u_preeq_7  win_valid  1     723.6       243.6        50.0       53.3
=========  =========  ====  ==========  ===========  =========  ==========  ========
