.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on the sign-off run of shaper_route_5 and preeq_route_2.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ========
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ========
u_preeq_0  eq_clip    5     45.8        117.6        529.8      164.0
u_preeq_0  eq_data    128   -821.5      63.6         384.5      117.7       negative
u_preeq_0  rst_n      1     -142.3      203.9        748.0      44.5        negative
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     227.1       182.3        -83.3      41.3        negative
u_preeq_0  scan_out   6     -190.0      108.5        455.3      117.5       negative
u_preeq_0  tap_addr   6     551.2       205.8        26.0       41.8
u_preeq_0  tap_read   1     624.7       178.5        64.1       67.3
u_preeq_0  tap_write  1     642.0       178.8        52.6       68.5
u_preeq_0  win_data   120   300.7       190.9        -280.5     39.9        negative
u_preeq_0  win_valid  1     522.5       169.7        136.1      74.1
u_preeq_1  eq_clip    5     631.2       117.6        115.2      164.0
u_preeq_1  eq_data    128   579.8       63.6         60.9       117.7
u_preeq_1  rst_n      1     472.1       203.9        262.0      44.5
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     35.4        182.3        161.1      41.3
u_preeq_1  scan_out   6     253.8       108.5        76.9       117.5
u_preeq_1  tap_addr   6     422.8       205.8        262.7      41.8
u_preeq_1  tap_read   1     477.8       178.5        334.8      67.3
u_preeq_1  tap_write  1     476.8       178.8        338.7      68.5
u_preeq_1  win_data   120   543.6       190.9        38.8       39.9
u_preeq_1  win_valid  1     299.7       169.7        474.1      74.1
u_preeq_2  eq_clip    5     626.0       117.6        124.0      164.0
u_preeq_2  eq_data    128   548.6       63.6         45.0       117.7
u_preeq_2  rst_n      1     545.2       203.9        196.3      44.5
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     24.7        182.3        192.5      41.3
u_preeq_2  scan_out   6     227.2       108.5        76.6       117.5
u_preeq_2  tap_addr   6     491.3       205.8        184.5      41.8
u_preeq_2  tap_read   1     411.4       178.5        395.0      67.3
u_preeq_2  tap_write  1     433.5       178.8        377.6      68.5
u_preeq_2  win_data   120   535.5       190.9        48.1       39.9
u_preeq_2  win_valid  1     372.2       169.7        405.4      74.1
u_preeq_3  eq_clip    5     -2.8        117.6        578.3      164.0       negative
u_preeq_3  eq_data    128   97.2        63.6         347.6      117.7
u_preeq_3  rst_n      1     -684.5      203.9        1213.9     44.5        negative
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     274.9       182.3        -132.1     41.3        negative
u_preeq_3  scan_out   6     -259.3      108.5        472.2      117.5       negative
u_preeq_3  tap_addr   6     627.9       205.8        -71.8      41.8        negative
u_preeq_3  tap_read   1     565.6       178.5        106.1      67.3
u_preeq_3  tap_write  1     551.8       178.8        121.2      68.5
u_preeq_3  win_data   120   278.9       190.9        -199.6     39.9        negative
u_preeq_3  win_valid  1     534.8       169.7        106.9      74.1
u_preeq_4  eq_clip    5     59.2        117.6        511.0      164.0
u_preeq_4  eq_data    128   -145.5      63.6         431.2      117.7       negative
u_preeq_4  rst_n      1     598.7       203.9        77.6       44.5
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     275.4       182.3        -86.6      41.3        negative
u_preeq_4  scan_out   6     -146.9      108.5        428.9      117.5       negative
u_preeq_4  tap_addr   6     589.7       205.8        30.4       41.8
u_preeq_4  tap_read   1     675.4       178.5        19.1       67.3
u_preeq_4  tap_write  1     541.2       178.8        142.2      68.5
u_preeq_4  win_data   120   338.0       190.9        -258.2     39.9        negative
u_preeq_4  win_valid  1     364.7       169.7        386.8      74.1
u_preeq_5  eq_clip    5     454.2       117.6        273.8      164.0
u_preeq_5  eq_data    128   420.0       63.6         179.3      117.7
u_preeq_5  rst_n      1     696.9       203.9        35.1       44.5
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     169.3       182.3        46.6       41.3
u_preeq_5  scan_out   6     118.4       108.5        203.2      117.5
u_preeq_5  tap_addr   6     538.5       205.8        148.6      41.8
u_preeq_5  tap_read   1     628.3       178.5        106.3      67.3
u_preeq_5  tap_write  1     532.6       178.8        275.3      68.5
u_preeq_5  win_data   120   693.1       190.9        -87.1      39.9        negative
u_preeq_5  win_valid  1     353.8       169.7        415.0      74.1
u_preeq_6  eq_clip    5     442.6       117.6        251.7      164.0
u_preeq_6  eq_data    128   -12.3       63.6         179.3      117.7       negative
u_preeq_6  rst_n      1     670.1       203.9        60.2       44.5
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     157.3       182.3        39.6       41.3
u_preeq_6  scan_out   6     95.3        108.5        198.4      117.5
u_preeq_6  tap_addr   6     615.4       205.8        77.2       41.8
u_preeq_6  tap_read   1     582.1       178.5        148.0      67.3
u_preeq_6  tap_write  1     484.1       178.8        318.9      68.5
u_preeq_6  win_data   120   580.4       190.9        -88.6      39.9        negative
u_preeq_6  win_valid  1     435.5       169.7        337.9      74.1
u_preeq_7  eq_clip    5     -43.5       117.6        507.1      164.0       negative
u_preeq_7  eq_data    128   201.4       63.6         281.7      117.7
u_preeq_7  rst_n      1     540.2       203.9        139.1      44.5
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     231.9       182.3        -62.2      41.3        negative
u_preeq_7  scan_out   6     -96.6       108.5        413.2      117.5       negative
u_preeq_7  tap_addr   6     576.2       205.8        5.2        41.8
u_preeq_7  tap_read   1     592.8       178.5        104.5      67.3
u_preeq_7  tap_write  1     479.7       178.8        308.9      68.5
u_preeq_7  win_data   120   -6.5        190.9        -189.2     39.9        negative
u_preeq_7  win_valid  1     457.9       169.7        302.5      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ========
