.. Copied from build/checks/port_slack/port_slack_FF.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_12 and preeq_route_7, second budget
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
u_preeq_0  eq_clip    5     706.4       535.8        58.9       46.1
u_preeq_0  eq_data    128   763.8       720.2        53.6       10.0
u_preeq_0  rst_n      1     447.9       291.0        369.2      45.6
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     257.2       111.4        84.8       12.9
u_preeq_0  scan_out   6     199.2       128.0        134.3      72.8
u_preeq_0  tap_addr   6     490.6       100.0        181.3      88.6
u_preeq_0  tap_read   1     649.9       390.8        220.2      141.2
u_preeq_0  tap_write  1     623.8       363.8        254.2      161.0
u_preeq_0  win_data   120   788.1       575.5        11.7       12.5
u_preeq_0  win_valid  1     612.2       388.5        251.1      75.1
u_preeq_1  eq_clip    5     755.1       535.8        100.1      46.1
u_preeq_1  eq_data    128   784.2       720.2        62.3       10.0
u_preeq_1  rst_n      1     633.3       291.0        222.0      45.6
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     329.0       111.4        42.7       12.9
u_preeq_1  scan_out   6     260.9       128.0        76.8       72.8
u_preeq_1  tap_addr   6     557.1       100.0        103.6      88.6
u_preeq_1  tap_read   1     744.3       390.8        141.1      141.2
u_preeq_1  tap_write  1     756.9       363.8        139.5      161.0
u_preeq_1  win_data   120   829.2       575.5        28.4       12.5
u_preeq_1  win_valid  1     714.0       388.5        165.8      75.1
u_preeq_2  eq_clip    5     766.5       535.8        79.9       46.1
u_preeq_2  eq_data    128   785.2       720.2        62.4       10.0
u_preeq_2  rst_n      1     684.9       291.0        180.0      45.6
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     309.0       111.4        62.7       12.9
u_preeq_2  scan_out   6     258.7       128.0        90.9       72.8
u_preeq_2  tap_addr   6     536.5       100.0        140.6      88.6
u_preeq_2  tap_read   1     717.9       390.8        165.9      141.2
u_preeq_2  tap_write  1     713.4       363.8        181.0      161.0
u_preeq_2  win_data   120   792.0       575.5        31.6       12.5
u_preeq_2  win_valid  1     745.1       388.5        136.3      75.1
u_preeq_3  eq_clip    5     708.6       535.8        55.1       46.1
u_preeq_3  eq_data    128   785.3       720.2        47.7       10.0
u_preeq_3  rst_n      1     392.5       291.0        409.1      45.6
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     278.2       111.4        77.6       12.9
u_preeq_3  scan_out   6     177.0       128.0        145.2      72.8
u_preeq_3  tap_addr   6     437.1       100.0        223.5      88.6
u_preeq_3  tap_read   1     633.8       390.8        234.1      141.2
u_preeq_3  tap_write  1     637.7       363.8        241.2      161.0
u_preeq_3  win_data   120   796.3       575.5        21.1       12.5
u_preeq_3  win_valid  1     657.9       388.5        213.9      75.1
u_preeq_4  eq_clip    5     650.9       535.8        168.9      46.1
u_preeq_4  eq_data    128   757.2       720.2        60.4       10.0
u_preeq_4  rst_n      1     739.7       291.0        125.2      45.6
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     290.0       111.4        48.2       12.9
u_preeq_4  scan_out   6     208.1       128.0        110.5      72.8
u_preeq_4  tap_addr   6     682.8       100.0        131.1      88.6
u_preeq_4  tap_read   1     670.3       390.8        203.7      141.2
u_preeq_4  tap_write  1     652.5       363.8        229.4      161.0
u_preeq_4  win_data   120   782.1       575.5        14.0       12.5
u_preeq_4  win_valid  1     545.1       388.5        305.8      75.1
u_preeq_5  eq_clip    5     793.8       535.8        79.5       46.1
u_preeq_5  eq_data    128   773.1       720.2        68.8       10.0
u_preeq_5  rst_n      1     831.2       291.0        43.4       45.6
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     350.5       111.4        31.1       12.9
u_preeq_5  scan_out   6     260.5       128.0        101.0      72.8
u_preeq_5  tap_addr   6     622.4       100.0        73.5       88.6
u_preeq_5  tap_read   1     744.7       390.8        140.1      141.2
u_preeq_5  tap_write  1     753.3       363.8        143.0      161.0
u_preeq_5  win_data   120   838.2       575.5        18.0       12.5
u_preeq_5  win_valid  1     681.5       388.5        195.1      75.1
u_preeq_6  eq_clip    5     812.8       535.8        61.8       46.1
u_preeq_6  eq_data    128   778.3       720.2        59.8       10.0
u_preeq_6  rst_n      1     798.0       291.0        74.2       45.6
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     334.8       111.4        43.8       12.9
u_preeq_6  scan_out   6     268.1       128.0        85.3       72.8
u_preeq_6  tap_addr   6     611.7       100.0        123.1      88.6
u_preeq_6  tap_read   1     697.2       390.8        185.0      141.2
u_preeq_6  tap_write  1     704.4       363.8        189.3      161.0
u_preeq_6  win_data   120   831.3       575.5        29.3       12.5
u_preeq_6  win_valid  1     712.7       388.5        168.6      75.1
u_preeq_7  eq_clip    5     674.9       535.8        135.9      46.1
u_preeq_7  eq_data    128   774.5       720.2        55.5       10.0
u_preeq_7  rst_n      1     760.8       291.0        105.2      45.6
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     310.8       111.4        57.4       12.9
u_preeq_7  scan_out   6     210.7       128.0        134.1      72.8
u_preeq_7  tap_addr   6     557.6       100.0        187.0      88.6
u_preeq_7  tap_read   1     626.5       390.8        239.8      141.2
u_preeq_7  tap_write  1     624.3       363.8        252.5      161.0
u_preeq_7  win_data   120   784.3       575.5        20.2       12.5
u_preeq_7  win_valid  1     603.1       388.5        256.6      75.1
=========  =========  ====  ==========  ===========  =========  ==========  ====
