.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) in the release run (shaper_route_13 and preeq_route_9), second budget
.. with the func scan input figure of 755 ps.

Partition port slack at FF
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose hold slack is
more than 25 ps worse flat than alone, which breaks the rule at FF.

=========  =========  ====  ==========  ===========  =========  ==========  ====================
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====================
u_preeq_0  eq_clip    5     598.6       530.5        148.4      48.3
u_preeq_0  eq_data    128   793.8       720.4        40.0       8.4
u_preeq_0  rst_n      1     344.4       292.0        446.5      45.5
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     275.2       119.7        75.5       10.1
u_preeq_0  scan_out   6     189.2       124.2        137.2      76.1
u_preeq_0  tap_addr   6     575.1       101.2        131.9      82.5
u_preeq_0  tap_read   1     602.4       393.5        266.1      139.5
u_preeq_0  tap_write  1     651.3       365.4        220.7      161.7
u_preeq_0  win_data   120   776.4       575.0        36.8       12.3
u_preeq_0  win_valid  1     646.8       390.1        225.5      74.1
u_preeq_1  eq_clip    5     744.0       530.5        108.6      48.3
u_preeq_1  eq_data    128   780.0       720.4        59.4       8.4
u_preeq_1  rst_n      1     609.1       292.0        234.7      45.5
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     325.6       119.7        52.9       10.1
u_preeq_1  scan_out   6     254.8       124.2        84.3       76.1
u_preeq_1  tap_addr   6     788.5       101.2        59.3       82.5
u_preeq_1  tap_read   1     717.8       393.5        171.1      139.5
u_preeq_1  tap_write  1     730.3       365.4        158.9      161.7
u_preeq_1  win_data   120   793.9       575.0        24.3       12.3
u_preeq_1  win_valid  1     723.2       390.1        162.3      74.1
u_preeq_2  eq_clip    5     742.2       530.5        99.0       48.3
u_preeq_2  eq_data    128   779.7       720.4        64.4       8.4
u_preeq_2  rst_n      1     696.5       292.0        163.2      45.5
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     318.2       119.7        52.4       10.1
u_preeq_2  scan_out   6     267.1       124.2        98.8       76.1
u_preeq_2  tap_addr   6     763.9       101.2        79.9       82.5
u_preeq_2  tap_read   1     750.8       393.5        140.3      139.5
u_preeq_2  tap_write  1     771.0       365.4        120.6      161.7       hold 41.1 worse flat
u_preeq_2  win_data   120   822.8       575.0        19.3       12.3
u_preeq_2  win_valid  1     771.9       390.1        90.0       74.1
u_preeq_3  eq_clip    5     685.5       530.5        149.3      48.3
u_preeq_3  eq_data    128   790.6       720.4        47.7       8.4
u_preeq_3  rst_n      1     352.7       292.0        435.0      45.5
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     281.4       119.7        81.2       10.1
u_preeq_3  scan_out   6     207.9       124.2        154.5      76.1
u_preeq_3  tap_addr   6     664.2       101.2        146.5      82.5
u_preeq_3  tap_read   1     674.8       393.5        202.9      139.5
u_preeq_3  tap_write  1     666.6       365.4        209.6      161.7
u_preeq_3  win_data   120   769.5       575.0        30.5       12.3
u_preeq_3  win_valid  1     699.0       390.1        182.6      74.1
u_preeq_4  eq_clip    5     679.6       530.5        135.7      48.3
u_preeq_4  eq_data    128   785.6       720.4        41.9       8.4
u_preeq_4  rst_n      1     703.3       292.0        152.0      45.5
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     281.9       119.7        72.0       10.1
u_preeq_4  scan_out   6     211.5       124.2        116.2      76.1
u_preeq_4  tap_addr   6     640.8       101.2        153.8      82.5
u_preeq_4  tap_read   1     657.6       393.5        217.7      139.5
u_preeq_4  tap_write  1     675.4       365.4        202.3      161.7
u_preeq_4  win_data   120   765.2       575.0        24.3       12.3
u_preeq_4  win_valid  1     617.1       390.1        252.0      74.1
u_preeq_5  eq_clip    5     795.6       530.5        68.4       48.3
u_preeq_5  eq_data    128   773.9       720.4        61.5       8.4
u_preeq_5  rst_n      1     806.0       292.0        63.2       45.5
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     335.9       119.7        45.3       10.1
u_preeq_5  scan_out   6     256.4       124.2        96.7       76.1
u_preeq_5  tap_addr   6     740.2       101.2        103.7      82.5
u_preeq_5  tap_read   1     747.4       393.5        141.4      139.5
u_preeq_5  tap_write  1     752.3       365.4        137.6      161.7
u_preeq_5  win_data   120   811.7       575.0        17.7       12.3
u_preeq_5  win_valid  1     745.2       390.1        139.2      74.1
u_preeq_6  eq_clip    5     793.9       530.5        62.9       48.3
u_preeq_6  eq_data    128   766.4       720.4        64.2       8.4
u_preeq_6  rst_n      1     837.2       292.0        29.5       45.5
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     339.3       119.7        34.2       10.1
u_preeq_6  scan_out   6     246.2       124.2        94.7       76.1
u_preeq_6  tap_addr   6     739.2       101.2        84.9       82.5
u_preeq_6  tap_read   1     792.6       393.5        71.1       139.5       hold 68.4 worse flat
u_preeq_6  tap_write  1     793.5       365.4        71.4       161.7       hold 90.3 worse flat
u_preeq_6  win_data   120   835.4       575.0        7.7        12.3
u_preeq_6  win_valid  1     779.8       390.1        80.2       74.1
u_preeq_7  eq_clip    5     661.1       530.5        145.9      48.3
u_preeq_7  eq_data    128   785.5       720.4        44.2       8.4
u_preeq_7  rst_n      1     674.0       292.0        173.4      45.5
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     307.6       119.7        65.3       10.1
u_preeq_7  scan_out   6     189.7       124.2        145.2      76.1
u_preeq_7  tap_addr   6     634.8       101.2        156.5      82.5
u_preeq_7  tap_read   1     684.9       393.5        195.6      139.5
u_preeq_7  tap_write  1     709.7       365.4        174.2      161.7
u_preeq_7  win_data   120   778.8       575.0        21.4       12.3
u_preeq_7  win_valid  1     761.9       390.1        125.2      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ====================
