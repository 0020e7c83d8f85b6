.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_21 after its closing round and clock trim, with preeq_route_9,
.. second budget with the func scan input figure of 755 ps.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose setup slack is
more than 25 ps worse flat than alone, which breaks the rule at SS.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     448.9       423.8        292.9      136.3
u_preeq_0  eq_data    128   629.8       578.4        107.4      101.6
u_preeq_0  rst_n      1     421.7       237.9        344.6      50.3
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     81.0        20.4         159.3      27.1
u_preeq_0  scan_out   6     69.0        39.3         217.9      123.1
u_preeq_0  tap_addr   6     443.3       46.7         272.9      88.8
u_preeq_0  tap_read   1     323.0       324.8        481.7      157.5
u_preeq_0  tap_write  1     392.3       296.9        419.4      180.0
u_preeq_0  win_data   120   501.1       474.5        114.2      45.8
u_preeq_0  win_valid  1     316.1       317.6        483.0      95.0
u_preeq_1  eq_clip    5     603.8       423.8        166.3      136.3
u_preeq_1  eq_data    128   629.8       578.4        111.3      101.6
u_preeq_1  rst_n      1     384.7       237.9        367.8      50.3
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     163.9       20.4         91.9       27.1
u_preeq_1  scan_out   6     130.1       39.3         184.2      123.1
u_preeq_1  tap_addr   6     529.8       46.7         222.3      88.8
u_preeq_1  tap_read   1     433.7       324.8        379.9      157.5
u_preeq_1  tap_write  1     369.4       296.9        431.1      180.0
u_preeq_1  win_data   120   513.6       474.5        121.2      45.8
u_preeq_1  win_valid  1     451.4       317.6        360.7      95.0
u_preeq_2  eq_clip    5     581.0       423.8        166.6      136.3
u_preeq_2  eq_data    128   639.2       578.4        103.3      101.6
u_preeq_2  rst_n      1     420.1       237.9        340.9      50.3
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     138.3       20.4         102.1      27.1
u_preeq_2  scan_out   6     117.4       39.3         196.3      123.1
u_preeq_2  tap_addr   6     515.6       46.7         221.8      88.8
u_preeq_2  tap_read   1     501.0       324.8        316.2      157.5
u_preeq_2  tap_write  1     404.2       296.9        400.2      180.0
u_preeq_2  win_data   120   614.2       474.5        121.0      45.8
u_preeq_2  win_valid  1     503.7       317.6        310.7      95.0
u_preeq_3  eq_clip    5     518.6       423.8        220.0      136.3
u_preeq_3  eq_data    128   633.1       578.4        104.1      101.6
u_preeq_3  rst_n      1     393.6       237.9        362.7      50.3
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     78.0        20.4         153.2      27.1
u_preeq_3  scan_out   6     84.7        39.3         223.0      123.1
u_preeq_3  tap_addr   6     253.4       46.7         309.5      88.8
u_preeq_3  tap_read   1     360.0       324.8        448.7      157.5
u_preeq_3  tap_write  1     378.2       296.9        433.0      180.0
u_preeq_3  win_data   120   534.8       474.5        116.7      45.8
u_preeq_3  win_valid  1     384.7       317.6        421.5      95.0
u_preeq_4  eq_clip    5     564.1       423.8        184.9      136.3
u_preeq_4  eq_data    128   633.8       578.4        112.5      101.6
u_preeq_4  rst_n      1     416.5       237.9        348.6      50.3
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     126.8       20.4         136.2      27.1
u_preeq_4  scan_out   6     56.2        39.3         218.9      123.1
u_preeq_4  tap_addr   6     304.2       46.7         338.8      88.8
u_preeq_4  tap_read   1     367.2       324.8        439.1      157.5
u_preeq_4  tap_write  1     285.0       296.9        515.0      180.0
u_preeq_4  win_data   120   490.0       474.5        125.0      45.8
u_preeq_4  win_valid  1     295.9       317.6        501.5      95.0
u_preeq_5  eq_clip    5     691.0       423.8        97.5       136.3
u_preeq_5  eq_data    128   623.2       578.4        104.4      101.6
u_preeq_5  rst_n      1     377.6       237.9        375.1      50.3
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     188.4       20.4         100.4      27.1
u_preeq_5  scan_out   6     144.6       39.3         191.0      123.1
u_preeq_5  tap_addr   6     460.2       46.7         245.3      88.8
u_preeq_5  tap_read   1     466.9       324.8        349.1      157.5
u_preeq_5  tap_write  1     446.5       296.9        368.8      180.0
u_preeq_5  win_data   120   539.3       474.5        118.5      45.8
u_preeq_5  win_valid  1     460.1       317.6        349.1      95.0
u_preeq_6  eq_clip    5     690.6       423.8        93.3       136.3
u_preeq_6  eq_data    128   623.6       578.4        102.1      101.6
u_preeq_6  rst_n      1     415.7       237.9        345.7      50.3
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     180.5       20.4         104.5      27.1
u_preeq_6  scan_out   6     127.1       39.3         180.4      123.1
u_preeq_6  tap_addr   6     485.1       46.7         214.6      88.8
u_preeq_6  tap_read   1     456.3       324.8        360.5      157.5
u_preeq_6  tap_write  1     404.2       296.9        404.8      180.0
u_preeq_6  win_data   120   638.7       474.5        121.2      45.8
u_preeq_6  win_valid  1     522.0       317.6        291.2      95.0
u_preeq_7  eq_clip    5     539.7       423.8        210.1      136.3
u_preeq_7  eq_data    128   629.1       578.4        104.5      101.6
u_preeq_7  rst_n      1     391.0       237.9        364.2      50.3
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     107.0       20.4         126.0      27.1
u_preeq_7  scan_out   6     63.4        39.3         234.2      123.1
u_preeq_7  tap_addr   6     362.5       46.7         338.7      88.8
u_preeq_7  tap_read   1     338.7       324.8        466.9      157.5
u_preeq_7  tap_write  1     365.9       296.9        442.6      180.0
u_preeq_7  win_data   120   554.2       474.5        122.8      45.8
u_preeq_7  win_valid  1     493.8       317.6        318.7      95.0
=========  =========  ====  ==========  ===========  =========  ==========  ====
