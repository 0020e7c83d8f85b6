.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_11 and preeq_route_6, second budget
.. with the func scan input figure of 755 ps.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose setup slack is
more than 25 ps worse flat than alone, which breaks the rule at SS.

=========  =========  ====  ==========  ===========  =========  ==========  ======================
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ======================
u_preeq_0  eq_clip    5     519.0       429.4        216.3      127.4
u_preeq_0  eq_data    128   572.1       573.1        173.9      100.8
u_preeq_0  rst_n      1     128.9       235.4        600.8      52.4        setup 106.4 worse flat
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     122.5       69.1         97.7       3.7
u_preeq_0  scan_out   6     65.2        37.6         252.0      114.6
u_preeq_0  tap_addr   6     235.9       45.7         337.4      92.0
u_preeq_0  tap_read   1     295.7       320.8        493.6      162.1       setup 25.1 worse flat
u_preeq_0  tap_write  1     409.3       293.7        417.0      182.2
u_preeq_0  win_data   120   600.6       476.0        70.8       43.2
u_preeq_0  win_valid  1     416.2       314.7        382.0      98.9
u_preeq_1  eq_clip    5     590.8       429.4        157.0      127.4
u_preeq_1  eq_data    128   617.3       573.1        121.3      100.8
u_preeq_1  rst_n      1     297.5       235.4        455.7      52.4
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     194.6       69.1         74.1       3.7
u_preeq_1  scan_out   6     154.8       37.6         190.9      114.6
u_preeq_1  tap_addr   6     329.0       45.7         196.8      92.0
u_preeq_1  tap_read   1     455.3       320.8        350.2      162.1
u_preeq_1  tap_write  1     491.4       293.7        344.1      182.2
u_preeq_1  win_data   120   649.3       476.0        118.3      43.2
u_preeq_1  win_valid  1     477.3       314.7        327.3      98.9
u_preeq_2  eq_clip    5     589.0       429.4        165.2      127.4
u_preeq_2  eq_data    128   601.7       573.1        124.8      100.8
u_preeq_2  rst_n      1     355.5       235.4        401.5      52.4
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     191.5       69.1         67.6       3.7
u_preeq_2  scan_out   6     115.3       37.6         192.5      114.6
u_preeq_2  tap_addr   6     314.0       45.7         244.5      92.0
u_preeq_2  tap_read   1     409.0       320.8        394.9      162.1
u_preeq_2  tap_write  1     435.9       293.7        394.8      182.2
u_preeq_2  win_data   120   648.2       476.0        110.4      43.2
u_preeq_2  win_valid  1     537.1       314.7        270.6      98.9
u_preeq_3  eq_clip    5     544.1       429.4        100.3      127.4
u_preeq_3  eq_data    128   636.6       573.1        76.9       100.8
u_preeq_3  rst_n      1     81.2        235.4        643.2      52.4        setup 154.1 worse flat
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     78.5        69.1         123.3      3.7
u_preeq_3  scan_out   6     79.7        37.6         251.5      114.6
u_preeq_3  tap_addr   6     143.8       45.7         335.5      92.0
u_preeq_3  tap_read   1     278.7       320.8        513.6      162.1       setup 42.1 worse flat
u_preeq_3  tap_write  1     335.2       293.7        485.6      182.2
u_preeq_3  win_data   120   591.7       476.0        112.6      43.2
u_preeq_3  win_valid  1     426.0       314.7        375.2      98.9
u_preeq_4  eq_clip    5     458.9       429.4        220.9      127.4
u_preeq_4  eq_data    128   572.0       573.1        146.3      100.8
u_preeq_4  rst_n      1     489.6       235.4        288.1      52.4
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     138.4       69.1         111.4      3.7
u_preeq_4  scan_out   6     87.2        37.6         214.1      114.6
u_preeq_4  tap_addr   6     337.6       45.7         291.1      92.0
u_preeq_4  tap_read   1     401.9       320.8        396.9      162.1
u_preeq_4  tap_write  1     349.0       293.7        470.5      182.2
u_preeq_4  win_data   120   529.9       476.0        80.5       43.2
u_preeq_4  win_valid  1     352.9       314.7        439.9      98.9
u_preeq_5  eq_clip    5     673.4       429.4        118.6      127.4
u_preeq_5  eq_data    128   610.1       573.1        115.9      100.8
u_preeq_5  rst_n      1     603.9       235.4        186.0      52.4
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     191.7       69.1         85.0       3.7
u_preeq_5  scan_out   6     124.7       37.6         172.1      114.6
u_preeq_5  tap_addr   6     202.0       45.7         218.2      92.0
u_preeq_5  tap_read   1     508.4       320.8        302.0      162.1
u_preeq_5  tap_write  1     473.8       293.7        359.6      182.2
u_preeq_5  win_data   120   643.5       476.0        107.0      43.2
u_preeq_5  win_valid  1     513.3       314.7        292.7      98.9
u_preeq_6  eq_clip    5     680.6       429.4        120.2      127.4
u_preeq_6  eq_data    128   607.3       573.1        133.4      100.8
u_preeq_6  rst_n      1     523.6       235.4        244.8      52.4
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     201.2       69.1         69.3       3.7
u_preeq_6  scan_out   6     120.8       37.6         171.9      114.6
u_preeq_6  tap_addr   6     202.4       45.7         260.1      92.0
u_preeq_6  tap_read   1     429.3       320.8        376.4      162.1
u_preeq_6  tap_write  1     404.9       293.7        422.3      182.2
u_preeq_6  win_data   120   643.1       476.0        107.4      43.2
u_preeq_6  win_valid  1     553.5       314.7        254.2      98.9
u_preeq_7  eq_clip    5     539.6       429.4        216.6      127.4
u_preeq_7  eq_data    128   619.0       573.1        100.8      100.8
u_preeq_7  rst_n      1     437.0       235.4        321.0      52.4
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     109.6       69.1         126.2      3.7
u_preeq_7  scan_out   6     70.8        37.6         219.5      114.6
u_preeq_7  tap_addr   6     138.4       45.7         411.6      92.0
u_preeq_7  tap_read   1     304.4       320.8        488.0      162.1
u_preeq_7  tap_write  1     244.1       293.7        566.9      182.2       setup 49.6 worse flat
u_preeq_7  win_data   120   597.5       476.0        123.6      43.2
u_preeq_7  win_valid  1     522.4       314.7        284.4      98.9
=========  =========  ====  ==========  ===========  =========  ==========  ======================
