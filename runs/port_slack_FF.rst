.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_11 and preeq_route_6, second budget
.. with the func scan input figure of 755 ps.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose hold slack is
more than 25 ps worse flat than alone, which breaks the rule at FF.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     701.4       533.0        125.7      44.0
u_preeq_0  eq_data    128   765.7       719.9        70.5       8.9
u_preeq_0  rst_n      1     448.3       291.9        370.9      46.8
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     281.1       126.5        44.2       -1.8
u_preeq_0  scan_out   6     206.1       129.9        147.4      72.0
u_preeq_0  tap_addr   6     548.8       101.2        182.9      89.7
u_preeq_0  tap_read   1     532.0       392.6        315.0      141.3
u_preeq_0  tap_write  1     644.4       364.6        235.5      162.3
u_preeq_0  win_data   120   815.3       576.2        13.3       12.8
u_preeq_0  win_valid  1     666.6       389.6        205.3      75.8
u_preeq_1  eq_clip    5     770.0       533.0        82.1       44.0
u_preeq_1  eq_data    128   792.2       719.9        52.0       8.9
u_preeq_1  rst_n      1     604.4       291.9        248.1      46.8
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     327.9       126.5        39.4       -1.8
u_preeq_1  scan_out   6     281.1       129.9        98.2       72.0
u_preeq_1  tap_addr   6     597.1       101.2        90.5       89.7
u_preeq_1  tap_read   1     677.8       392.6        199.3      141.3
u_preeq_1  tap_write  1     724.8       364.6        171.1      162.3
u_preeq_1  win_data   120   821.5       576.2        40.1       12.8
u_preeq_1  win_valid  1     716.7       389.6        163.2      75.8
u_preeq_2  eq_clip    5     764.4       533.0        85.4       44.0
u_preeq_2  eq_data    128   780.3       719.9        56.8       8.9
u_preeq_2  rst_n      1     654.3       291.9        205.1      46.8
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     344.9       126.5        43.1       -1.8
u_preeq_2  scan_out   6     262.4       129.9        100.3      72.0
u_preeq_2  tap_addr   6     584.1       101.2        118.7      89.7
u_preeq_2  tap_read   1     647.4       392.6        223.8      141.3
u_preeq_2  tap_write  1     690.5       364.6        201.8      162.3
u_preeq_2  win_data   120   824.3       576.2        30.2       12.8
u_preeq_2  win_valid  1     754.1       389.6        127.3      75.8
u_preeq_3  eq_clip    5     723.2       533.0        31.5       44.0
u_preeq_3  eq_data    128   799.8       719.9        21.6       8.9
u_preeq_3  rst_n      1     419.1       291.9        392.1      46.8
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     269.1       126.5        63.2       -1.8
u_preeq_3  scan_out   6     210.0       129.9        136.3      72.0
u_preeq_3  tap_addr   6     439.7       101.2        186.3      89.7
u_preeq_3  tap_read   1     558.4       392.6        297.2      141.3
u_preeq_3  tap_write  1     608.8       364.6        268.1      162.3
u_preeq_3  win_data   120   786.9       576.2        35.9       12.8
u_preeq_3  win_valid  1     681.7       389.6        193.7      75.8
u_preeq_4  eq_clip    5     659.8       533.0        148.4      44.0
u_preeq_4  eq_data    128   766.7       719.9        54.9       8.9
u_preeq_4  rst_n      1     699.0       291.9        161.2      46.8
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     296.5       126.5        56.0       -1.8
u_preeq_4  scan_out   6     220.7       129.9        119.0      72.0
u_preeq_4  tap_addr   6     592.8       101.2        162.8      89.7
u_preeq_4  tap_read   1     634.3       392.6        232.0      141.3
u_preeq_4  tap_write  1     602.7       364.6        270.8      162.3
u_preeq_4  win_data   120   772.7       576.2        19.5       12.8
u_preeq_4  win_valid  1     652.1       389.6        219.8      75.8
u_preeq_5  eq_clip    5     817.1       533.0        53.1       44.0
u_preeq_5  eq_data    128   786.5       719.9        56.6       8.9
u_preeq_5  rst_n      1     793.9       291.9        80.2       46.8
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     339.4       126.5        33.7       -1.8
u_preeq_5  scan_out   6     268.5       129.9        87.5       72.0
u_preeq_5  tap_addr   6     511.6       101.2        106.1      89.7
u_preeq_5  tap_read   1     724.3       392.6        159.2      141.3
u_preeq_5  tap_write  1     708.7       364.6        184.9      162.3
u_preeq_5  win_data   120   821.1       576.2        31.6       12.8
u_preeq_5  win_valid  1     748.7       389.6        130.9      75.8
u_preeq_6  eq_clip    5     816.4       533.0        58.4       44.0
u_preeq_6  eq_data    128   785.0       719.9        61.4       8.9
u_preeq_6  rst_n      1     770.0       291.9        99.4       46.8
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     348.2       126.5        42.3       -1.8
u_preeq_6  scan_out   6     267.1       129.9        86.6       72.0
u_preeq_6  tap_addr   6     510.7       101.2        132.3      89.7
u_preeq_6  tap_read   1     667.1       392.6        207.8      141.3
u_preeq_6  tap_write  1     661.3       364.6        225.3      162.3
u_preeq_6  win_data   120   818.0       576.2        31.4       12.8
u_preeq_6  win_valid  1     771.8       389.6        109.9      75.8
u_preeq_7  eq_clip    5     708.6       533.0        141.6      44.0
u_preeq_7  eq_data    128   789.3       719.9        34.4       8.9
u_preeq_7  rst_n      1     697.9       291.9        162.5      46.8
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     289.1       126.5        53.6       -1.8
u_preeq_7  scan_out   6     196.8       129.9        131.3      72.0
u_preeq_7  tap_addr   6     461.7       101.2        221.3      89.7
u_preeq_7  tap_read   1     564.0       392.6        290.5      141.3
u_preeq_7  tap_write  1     525.7       364.6        334.4      162.3
u_preeq_7  win_data   120   802.2       576.2        37.8       12.8
u_preeq_7  win_valid  1     752.9       389.6        128.9      75.8
=========  =========  ====  ==========  ===========  =========  ==========  ====
