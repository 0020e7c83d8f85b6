.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_10 and preeq_route_4, second budget.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     528.2       427.5        189.9      127.7
u_preeq_0  eq_data    128   566.3       570.8        141.7      100.6
u_preeq_0  rst_n      1     200.4       236.6        550.5      51.2
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     65.7        14.7         158.8      12.4
u_preeq_0  scan_out   6     29.0        -8.3         243.4      155.7
u_preeq_0  tap_addr   6     214.7       46.4         342.9      94.0
u_preeq_0  tap_read   1     338.8       320.2        455.5      162.7
u_preeq_0  tap_write  1     397.3       295.2        426.9      180.8
u_preeq_0  win_data   120   605.8       475.2        64.5       45.0
u_preeq_0  win_valid  1     366.9       316.1        428.4      97.8
u_preeq_1  eq_clip    5     586.5       427.5        181.3      127.7
u_preeq_1  eq_data    128   610.2       570.8        129.0      100.6
u_preeq_1  rst_n      1     391.0       236.6        383.2      51.2
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     210.0       14.7         70.7       12.4
u_preeq_1  scan_out   6     91.1        -8.3         211.8      155.7
u_preeq_1  tap_addr   6     267.7       46.4         252.0      94.0
u_preeq_1  tap_read   1     547.3       320.2        267.8      162.7
u_preeq_1  tap_write  1     541.2       295.2        297.2      180.8
u_preeq_1  win_data   120   658.3       475.2        107.2      45.0
u_preeq_1  win_valid  1     452.1       316.1        351.2      97.8
u_preeq_2  eq_clip    5     605.5       427.5        147.8      127.7
u_preeq_2  eq_data    128   612.1       570.8        118.5      100.6
u_preeq_2  rst_n      1     440.1       236.6        339.6      51.2
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     168.9       14.7         80.7       12.4
u_preeq_2  scan_out   6     106.2       -8.3         197.1      155.7
u_preeq_2  tap_addr   6     241.6       46.4         280.0      94.0
u_preeq_2  tap_read   1     494.3       320.2        317.3      162.7
u_preeq_2  tap_write  1     468.1       295.2        364.7      180.8
u_preeq_2  win_data   120   563.3       475.2        116.8      45.0
u_preeq_2  win_valid  1     507.3       316.1        299.7      97.8
u_preeq_3  eq_clip    5     532.9       427.5        129.6      127.7
u_preeq_3  eq_data    128   603.7       570.8        125.0      100.6
u_preeq_3  rst_n      1     133.2       236.6        606.4      51.2
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     100.4       14.7         140.0      12.4
u_preeq_3  scan_out   6     36.3        -8.3         269.2      155.7
u_preeq_3  tap_addr   6     171.9       46.4         375.8      94.0
u_preeq_3  tap_read   1     403.4       320.2        399.2      162.7
u_preeq_3  tap_write  1     365.9       295.2        454.8      180.8
u_preeq_3  win_data   120   562.3       475.2        85.9       45.0
u_preeq_3  win_valid  1     332.9       316.1        458.9      97.8
u_preeq_4  eq_clip    5     481.3       427.5        214.3      127.7
u_preeq_4  eq_data    128   562.7       570.8        149.6      100.6
u_preeq_4  rst_n      1     486.9       236.6        292.5      51.2
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     126.8       14.7         139.0      12.4
u_preeq_4  scan_out   6     84.0        -8.3         237.8      155.7
u_preeq_4  tap_addr   6     313.9       46.4         229.2      94.0
u_preeq_4  tap_read   1     362.4       320.2        437.2      162.7
u_preeq_4  tap_write  1     342.3       295.2        475.7      180.8
u_preeq_4  win_data   120   538.1       475.2        75.0       45.0
u_preeq_4  win_valid  1     373.4       316.1        419.9      97.8
u_preeq_5  eq_clip    5     641.8       427.5        149.3      127.7
u_preeq_5  eq_data    128   592.3       570.8        138.7      100.6
u_preeq_5  rst_n      1     660.4       236.6        131.7      51.2
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     244.1       14.7         43.8       12.4
u_preeq_5  scan_out   6     85.4        -8.3         220.6      155.7
u_preeq_5  tap_addr   6     226.2       46.4         190.0      94.0
u_preeq_5  tap_read   1     569.5       320.2        246.3      162.7
u_preeq_5  tap_write  1     548.0       295.2        289.2      180.8
u_preeq_5  win_data   120   665.0       475.2        91.7       45.0
u_preeq_5  win_valid  1     475.0       316.1        326.1      97.8
u_preeq_6  eq_clip    5     677.3       427.5        111.6      127.7
u_preeq_6  eq_data    128   604.3       570.8        122.5      100.6
u_preeq_6  rst_n      1     592.3       236.6        196.9      51.2
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     196.0       14.7         68.3       12.4
u_preeq_6  scan_out   6     98.1        -8.3         203.0      155.7
u_preeq_6  tap_addr   6     207.2       46.4         262.9      94.0
u_preeq_6  tap_read   1     497.0       320.2        315.2      162.7
u_preeq_6  tap_write  1     469.8       295.2        362.4      180.8
u_preeq_6  win_data   120   645.2       475.2        113.2      45.0
u_preeq_6  win_valid  1     515.5       316.1        289.8      97.8
u_preeq_7  eq_clip    5     520.7       427.5        224.1      127.7
u_preeq_7  eq_data    128   594.8       570.8        128.4      100.6
u_preeq_7  rst_n      1     521.5       236.6        255.7      51.2
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     120.9       14.7         136.6      12.4
u_preeq_7  scan_out   6     37.0        -8.3         270.8      155.7
u_preeq_7  tap_addr   6     118.4       46.4         312.3      94.0
u_preeq_7  tap_read   1     414.6       320.2        389.2      162.7
u_preeq_7  tap_write  1     367.5       295.2        453.0      180.8
u_preeq_7  win_data   120   556.6       475.2        98.0       45.0
u_preeq_7  win_valid  1     467.6       316.1        334.1      97.8
=========  =========  ====  ==========  ===========  =========  ==========  ====
