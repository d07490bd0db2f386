Pad list
========

chervil-ctp has 88 pads, 22 on each edge of a die of 2,445 x 2,445 um: 68 signal pads and 20 supply pads.
Every pad has a 70 x 70 um bond pad outside it, and the signal ports stand on the bond pads.

This list is generated from the routed layout ``build/final19/route/chervil_ctp.def`` by ``make pads-doc BUILD=build/final19`` (``flow/pad_list.py``), which also checks the layout against the pad order of the floorplan. It is not edited by hand.

Coordinates are the centres of the pad cell and of its bond pad in um, from the lower left corner of the die. Pads are numbered counter-clockwise from the northwest corner: down the west edge, along the south edge from west to east, up the east edge and along the north edge from east to west. The index counts along each edge in the same direction.

Supply domains
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - domain
     - voltage (typical)
     - supply pads
     - signal pads
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 12
     - 0
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 6
     - 68
   * - ``AVDD``, ``AVSS``
     - 1.2 V
     - 2
     - 0

Pads
----

===  =====  =====  ==============  ===============  ======================  =======================  =================  ======  =====  ======  =========  ===========================================
no.  edge   index  centre          bond pad centre  instance                cell                     signal             dir     drive  domain  port       function
===  =====  =====  ==============  ===============  ======================  =======================  =================  ======  =====  ======  =========  ===========================================
1    west   1      230.0, 2083.0   105.0, 2083.0    ``u_pad_lnk_a_data_7``  ``sg13g2_IOPadIn``       ``lnk_a_data[7]``  in      n/a    IOVDD   Metal5     link A data bit 7
2    west   2      230.0, 2001.0   105.0, 2001.0    ``u_pad_lnk_a_data_6``  ``sg13g2_IOPadIn``       ``lnk_a_data[6]``  in      n/a    IOVDD   Metal5     link A data bit 6
3    west   3      230.0, 1919.0   105.0, 1919.0    ``u_pad_lnk_a_data_5``  ``sg13g2_IOPadIn``       ``lnk_a_data[5]``  in      n/a    IOVDD   Metal5     link A data bit 5
4    west   4      230.0, 1837.0   105.0, 1837.0    ``u_pad_lnk_a_data_4``  ``sg13g2_IOPadIn``       ``lnk_a_data[4]``  in      n/a    IOVDD   Metal5     link A data bit 4
5    west   5      230.0, 1755.0   105.0, 1755.0    ``u_pad_lnk_a_clk``     ``sg13g2_IOPadIn``       ``lnk_a_clk``      in      n/a    IOVDD   Metal5     link A forwarded clock
6    west   6      230.0, 1673.0   105.0, 1673.0    ``u_pad_lnk_a_frame``   ``sg13g2_IOPadIn``       ``lnk_a_frame``    in      n/a    IOVDD   Metal5     link A frame
7    west   7      230.0, 1591.0   105.0, 1591.0    ``u_pad_lnk_a_data_3``  ``sg13g2_IOPadIn``       ``lnk_a_data[3]``  in      n/a    IOVDD   Metal5     link A data bit 3
8    west   8      230.0, 1509.0   105.0, 1509.0    ``u_pad_lnk_a_data_2``  ``sg13g2_IOPadIn``       ``lnk_a_data[2]``  in      n/a    IOVDD   Metal5     link A data bit 2
9    west   9      230.0, 1427.0   105.0, 1427.0    ``u_pad_lnk_a_data_1``  ``sg13g2_IOPadIn``       ``lnk_a_data[1]``  in      n/a    IOVDD   Metal5     link A data bit 1, scan-in of chain 1
10   west   10     230.0, 1345.0   105.0, 1345.0    ``u_pad_lnk_a_data_0``  ``sg13g2_IOPadIn``       ``lnk_a_data[0]``  in      n/a    IOVDD   Metal5     link A data bit 0, scan-in of chain 0
11   west   11     230.0, 1263.0   105.0, 1263.0    ``u_pad_vdd_west0``     ``sg13g2_IOPadVdd``      ``VDD``            power   n/a    VDD     TopMetal2  core supply
12   west   12     230.0, 1181.0   105.0, 1181.0    ``u_pad_vss_west0``     ``sg13g2_IOPadVss``      ``VSS``            ground  n/a    VDD     TopMetal2  core ground
13   west   13     230.0, 1099.0   105.0, 1099.0    ``u_pad_lnk_b_data_7``  ``sg13g2_IOPadIn``       ``lnk_b_data[7]``  in      n/a    IOVDD   Metal5     link B data bit 7
14   west   14     230.0, 1017.0   105.0, 1017.0    ``u_pad_lnk_b_data_6``  ``sg13g2_IOPadIn``       ``lnk_b_data[6]``  in      n/a    IOVDD   Metal5     link B data bit 6
15   west   15     230.0, 935.0    105.0, 935.0     ``u_pad_lnk_b_data_5``  ``sg13g2_IOPadIn``       ``lnk_b_data[5]``  in      n/a    IOVDD   Metal5     link B data bit 5
16   west   16     230.0, 853.0    105.0, 853.0     ``u_pad_lnk_b_data_4``  ``sg13g2_IOPadIn``       ``lnk_b_data[4]``  in      n/a    IOVDD   Metal5     link B data bit 4
17   west   17     230.0, 771.0    105.0, 771.0     ``u_pad_lnk_b_clk``     ``sg13g2_IOPadIn``       ``lnk_b_clk``      in      n/a    IOVDD   Metal5     link B forwarded clock
18   west   18     230.0, 689.0    105.0, 689.0     ``u_pad_lnk_b_frame``   ``sg13g2_IOPadIn``       ``lnk_b_frame``    in      n/a    IOVDD   Metal5     link B frame
19   west   19     230.0, 607.0    105.0, 607.0     ``u_pad_lnk_b_data_3``  ``sg13g2_IOPadIn``       ``lnk_b_data[3]``  in      n/a    IOVDD   Metal5     link B data bit 3
20   west   20     230.0, 525.0    105.0, 525.0     ``u_pad_lnk_b_data_2``  ``sg13g2_IOPadIn``       ``lnk_b_data[2]``  in      n/a    IOVDD   Metal5     link B data bit 2
21   west   21     230.0, 443.0    105.0, 443.0     ``u_pad_lnk_b_data_1``  ``sg13g2_IOPadIn``       ``lnk_b_data[1]``  in      n/a    IOVDD   Metal5     link B data bit 1, scan-in of chain 3
22   west   22     230.0, 361.0    105.0, 361.0     ``u_pad_lnk_b_data_0``  ``sg13g2_IOPadIn``       ``lnk_b_data[0]``  in      n/a    IOVDD   Metal5     link B data bit 0, scan-in of chain 2
23   south  1      361.0, 230.0    361.0, 105.0     ``u_pad_lnk_c_data_7``  ``sg13g2_IOPadIn``       ``lnk_c_data[7]``  in      n/a    IOVDD   Metal5     link C data bit 7
24   south  2      443.0, 230.0    443.0, 105.0     ``u_pad_lnk_c_data_6``  ``sg13g2_IOPadIn``       ``lnk_c_data[6]``  in      n/a    IOVDD   Metal5     link C data bit 6
25   south  3      525.0, 230.0    525.0, 105.0     ``u_pad_lnk_c_data_5``  ``sg13g2_IOPadIn``       ``lnk_c_data[5]``  in      n/a    IOVDD   Metal5     link C data bit 5
26   south  4      607.0, 230.0    607.0, 105.0     ``u_pad_lnk_c_data_4``  ``sg13g2_IOPadIn``       ``lnk_c_data[4]``  in      n/a    IOVDD   Metal5     link C data bit 4
27   south  5      689.0, 230.0    689.0, 105.0     ``u_pad_lnk_c_clk``     ``sg13g2_IOPadIn``       ``lnk_c_clk``      in      n/a    IOVDD   Metal5     link C forwarded clock
28   south  6      771.0, 230.0    771.0, 105.0     ``u_pad_lnk_c_frame``   ``sg13g2_IOPadIn``       ``lnk_c_frame``    in      n/a    IOVDD   Metal5     link C frame
29   south  7      853.0, 230.0    853.0, 105.0     ``u_pad_lnk_c_data_3``  ``sg13g2_IOPadIn``       ``lnk_c_data[3]``  in      n/a    IOVDD   Metal5     link C data bit 3
30   south  8      935.0, 230.0    935.0, 105.0     ``u_pad_lnk_c_data_2``  ``sg13g2_IOPadIn``       ``lnk_c_data[2]``  in      n/a    IOVDD   Metal5     link C data bit 2
31   south  9      1017.0, 230.0   1017.0, 105.0    ``u_pad_lnk_c_data_1``  ``sg13g2_IOPadIn``       ``lnk_c_data[1]``  in      n/a    IOVDD   Metal5     link C data bit 1, scan-in of chain 5
32   south  10     1099.0, 230.0   1099.0, 105.0    ``u_pad_lnk_c_data_0``  ``sg13g2_IOPadIn``       ``lnk_c_data[0]``  in      n/a    IOVDD   Metal5     link C data bit 0, scan-in of chain 4
33   south  11     1181.0, 230.0   1181.0, 105.0    ``u_pad_vdd_south0``    ``sg13g2_IOPadVdd``      ``VDD``            power   n/a    VDD     TopMetal2  core supply
34   south  12     1263.0, 230.0   1263.0, 105.0    ``u_pad_vss_south0``    ``sg13g2_IOPadVss``      ``VSS``            ground  n/a    VDD     TopMetal2  core ground
35   south  13     1345.0, 230.0   1345.0, 105.0    ``u_pad_lnk_d_data_7``  ``sg13g2_IOPadIn``       ``lnk_d_data[7]``  in      n/a    IOVDD   Metal5     link D data bit 7
36   south  14     1427.0, 230.0   1427.0, 105.0    ``u_pad_lnk_d_data_6``  ``sg13g2_IOPadIn``       ``lnk_d_data[6]``  in      n/a    IOVDD   Metal5     link D data bit 6
37   south  15     1509.0, 230.0   1509.0, 105.0    ``u_pad_lnk_d_data_5``  ``sg13g2_IOPadIn``       ``lnk_d_data[5]``  in      n/a    IOVDD   Metal5     link D data bit 5
38   south  16     1591.0, 230.0   1591.0, 105.0    ``u_pad_lnk_d_data_4``  ``sg13g2_IOPadIn``       ``lnk_d_data[4]``  in      n/a    IOVDD   Metal5     link D data bit 4
39   south  17     1673.0, 230.0   1673.0, 105.0    ``u_pad_lnk_d_clk``     ``sg13g2_IOPadIn``       ``lnk_d_clk``      in      n/a    IOVDD   Metal5     link D forwarded clock
40   south  18     1755.0, 230.0   1755.0, 105.0    ``u_pad_lnk_d_frame``   ``sg13g2_IOPadIn``       ``lnk_d_frame``    in      n/a    IOVDD   Metal5     link D frame
41   south  19     1837.0, 230.0   1837.0, 105.0    ``u_pad_lnk_d_data_3``  ``sg13g2_IOPadIn``       ``lnk_d_data[3]``  in      n/a    IOVDD   Metal5     link D data bit 3
42   south  20     1919.0, 230.0   1919.0, 105.0    ``u_pad_lnk_d_data_2``  ``sg13g2_IOPadIn``       ``lnk_d_data[2]``  in      n/a    IOVDD   Metal5     link D data bit 2
43   south  21     2001.0, 230.0   2001.0, 105.0    ``u_pad_lnk_d_data_1``  ``sg13g2_IOPadIn``       ``lnk_d_data[1]``  in      n/a    IOVDD   Metal5     link D data bit 1, scan-in of chain 7
44   south  22     2083.0, 230.0   2083.0, 105.0    ``u_pad_lnk_d_data_0``  ``sg13g2_IOPadIn``       ``lnk_d_data[0]``  in      n/a    IOVDD   Metal5     link D data bit 0, scan-in of chain 6
45   east   1      2215.0, 361.0   2340.0, 361.0    ``u_pad_out_data_0``    ``sg13g2_IOPadOut16mA``  ``out_data[0]``    out     16 mA  IOVDD   Metal5     output link data bit 0, scan-out of chain 0
46   east   2      2215.0, 443.0   2340.0, 443.0    ``u_pad_out_data_1``    ``sg13g2_IOPadOut16mA``  ``out_data[1]``    out     16 mA  IOVDD   Metal5     output link data bit 1, scan-out of chain 1
47   east   3      2215.0, 525.0   2340.0, 525.0    ``u_pad_out_data_2``    ``sg13g2_IOPadOut16mA``  ``out_data[2]``    out     16 mA  IOVDD   Metal5     output link data bit 2, scan-out of chain 2
48   east   4      2215.0, 607.0   2340.0, 607.0    ``u_pad_out_data_3``    ``sg13g2_IOPadOut16mA``  ``out_data[3]``    out     16 mA  IOVDD   Metal5     output link data bit 3, scan-out of chain 3
49   east   5      2215.0, 689.0   2340.0, 689.0    ``u_pad_out_data_4``    ``sg13g2_IOPadOut16mA``  ``out_data[4]``    out     16 mA  IOVDD   Metal5     output link data bit 4, scan-out of chain 4
50   east   6      2215.0, 771.0   2340.0, 771.0    ``u_pad_out_data_5``    ``sg13g2_IOPadOut16mA``  ``out_data[5]``    out     16 mA  IOVDD   Metal5     output link data bit 5, scan-out of chain 5
51   east   7      2215.0, 853.0   2340.0, 853.0    ``u_pad_iovss_east0``   ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  n/a    IOVDD   TopMetal2  I/O ground
52   east   8      2215.0, 935.0   2340.0, 935.0    ``u_pad_iovdd_east0``   ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   n/a    IOVDD   TopMetal2  I/O supply
53   east   9      2215.0, 1017.0  2340.0, 1017.0   ``u_pad_out_data_6``    ``sg13g2_IOPadOut16mA``  ``out_data[6]``    out     16 mA  IOVDD   Metal5     output link data bit 6, scan-out of chain 6
54   east   10     2215.0, 1099.0  2340.0, 1099.0   ``u_pad_out_data_7``    ``sg13g2_IOPadOut16mA``  ``out_data[7]``    out     16 mA  IOVDD   Metal5     output link data bit 7, scan-out of chain 7
55   east   11     2215.0, 1181.0  2340.0, 1181.0   ``u_pad_out_clk``       ``sg13g2_IOPadOut16mA``  ``out_clk``        out     16 mA  IOVDD   Metal5     output link forwarded clock
56   east   12     2215.0, 1263.0  2340.0, 1263.0   ``u_pad_out_frame``     ``sg13g2_IOPadOut16mA``  ``out_frame``      out     16 mA  IOVDD   Metal5     output link frame
57   east   13     2215.0, 1345.0  2340.0, 1345.0   ``u_pad_out_data_8``    ``sg13g2_IOPadOut16mA``  ``out_data[8]``    out     16 mA  IOVDD   Metal5     output link data bit 8
58   east   14     2215.0, 1427.0  2340.0, 1427.0   ``u_pad_out_data_9``    ``sg13g2_IOPadOut16mA``  ``out_data[9]``    out     16 mA  IOVDD   Metal5     output link data bit 9
59   east   15     2215.0, 1509.0  2340.0, 1509.0   ``u_pad_iovss_east1``   ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  n/a    IOVDD   TopMetal2  I/O ground
60   east   16     2215.0, 1591.0  2340.0, 1591.0   ``u_pad_iovdd_east1``   ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   n/a    IOVDD   TopMetal2  I/O supply
61   east   17     2215.0, 1673.0  2340.0, 1673.0   ``u_pad_out_data_10``   ``sg13g2_IOPadOut16mA``  ``out_data[10]``   out     16 mA  IOVDD   Metal5     output link data bit 10
62   east   18     2215.0, 1755.0  2340.0, 1755.0   ``u_pad_out_data_11``   ``sg13g2_IOPadOut16mA``  ``out_data[11]``   out     16 mA  IOVDD   Metal5     output link data bit 11
63   east   19     2215.0, 1837.0  2340.0, 1837.0   ``u_pad_out_data_12``   ``sg13g2_IOPadOut16mA``  ``out_data[12]``   out     16 mA  IOVDD   Metal5     output link data bit 12
64   east   20     2215.0, 1919.0  2340.0, 1919.0   ``u_pad_out_data_13``   ``sg13g2_IOPadOut16mA``  ``out_data[13]``   out     16 mA  IOVDD   Metal5     output link data bit 13
65   east   21     2215.0, 2001.0  2340.0, 2001.0   ``u_pad_out_data_14``   ``sg13g2_IOPadOut16mA``  ``out_data[14]``   out     16 mA  IOVDD   Metal5     output link data bit 14
66   east   22     2215.0, 2083.0  2340.0, 2083.0   ``u_pad_out_data_15``   ``sg13g2_IOPadOut16mA``  ``out_data[15]``   out     16 mA  IOVDD   Metal5     output link data bit 15
67   north  1      2083.0, 2215.0  2083.0, 2340.0   ``u_pad_avss``          ``sg13g2_IOPadAnalog``   ``AVSS``           ground  n/a    AVDD    TopMetal2  monitor ground
68   north  2      2001.0, 2215.0  2001.0, 2340.0   ``u_pad_avdd``          ``sg13g2_IOPadAnalog``   ``AVDD``           power   n/a    AVDD    TopMetal2  monitor supply
69   north  3      1919.0, 2215.0  1919.0, 2340.0   ``u_pad_irq``           ``sg13g2_IOPadOut16mA``  ``irq``            out     16 mA  IOVDD   Metal5     interrupt, active high
70   north  4      1837.0, 2215.0  1837.0, 2340.0   ``u_pad_iovdd_north0``  ``sg13g2_IOPadIOVdd``    ``IOVDD``          power   n/a    IOVDD   TopMetal2  I/O supply
71   north  5      1755.0, 2215.0  1755.0, 2340.0   ``u_pad_iovss_north0``  ``sg13g2_IOPadIOVss``    ``IOVSS``          ground  n/a    IOVDD   TopMetal2  I/O ground
72   north  6      1673.0, 2215.0  1673.0, 2340.0   ``u_pad_vdd_north3``    ``sg13g2_IOPadVdd``      ``VDD``            power   n/a    VDD     TopMetal2  core supply
73   north  7      1591.0, 2215.0  1591.0, 2340.0   ``u_pad_vss_north3``    ``sg13g2_IOPadVss``      ``VSS``            ground  n/a    VDD     TopMetal2  core ground
74   north  8      1509.0, 2215.0  1509.0, 2340.0   ``u_pad_spi_miso``      ``sg13g2_IOPadOut16mA``  ``spi_miso``       out     16 mA  IOVDD   Metal5     SPI data out
75   north  9      1427.0, 2215.0  1427.0, 2340.0   ``u_pad_spi_mosi``      ``sg13g2_IOPadIn``       ``spi_mosi``       in      n/a    IOVDD   Metal5     SPI data in
76   north  10     1345.0, 2215.0  1345.0, 2340.0   ``u_pad_spi_cs_n``      ``sg13g2_IOPadIn``       ``spi_cs_n``       in      n/a    IOVDD   Metal5     SPI chip select, active low
77   north  11     1263.0, 2215.0  1263.0, 2340.0   ``u_pad_spi_sclk``      ``sg13g2_IOPadIn``       ``spi_sclk``       in      n/a    IOVDD   Metal5     SPI clock
78   north  12     1181.0, 2215.0  1181.0, 2340.0   ``u_pad_vdd_north2``    ``sg13g2_IOPadVdd``      ``VDD``            power   n/a    VDD     TopMetal2  core supply
79   north  13     1099.0, 2215.0  1099.0, 2340.0   ``u_pad_vss_north2``    ``sg13g2_IOPadVss``      ``VSS``            ground  n/a    VDD     TopMetal2  core ground
80   north  14     1017.0, 2215.0  1017.0, 2340.0   ``u_pad_clk_core``      ``sg13g2_IOPadIn``       ``clk_core``       in      n/a    IOVDD   Metal5     core clock, scan clock in scan mode
81   north  15     935.0, 2215.0   935.0, 2340.0    ``u_pad_clk_sys``       ``sg13g2_IOPadIn``       ``clk_sys``        in      n/a    IOVDD   Metal5     system clock of the output link
82   north  16     853.0, 2215.0   853.0, 2340.0    ``u_pad_vdd_north1``    ``sg13g2_IOPadVdd``      ``VDD``            power   n/a    VDD     TopMetal2  core supply
83   north  17     771.0, 2215.0   771.0, 2340.0    ``u_pad_vss_north1``    ``sg13g2_IOPadVss``      ``VSS``            ground  n/a    VDD     TopMetal2  core ground
84   north  18     689.0, 2215.0   689.0, 2340.0    ``u_pad_rst_n``         ``sg13g2_IOPadIn``       ``rst_n``          in      n/a    IOVDD   Metal5     reset, asynchronous, active low
85   north  19     607.0, 2215.0   607.0, 2340.0    ``u_pad_scan_mode``     ``sg13g2_IOPadIn``       ``scan_mode``      in      n/a    IOVDD   Metal5     scan mode
86   north  20     525.0, 2215.0   525.0, 2340.0    ``u_pad_scan_en``       ``sg13g2_IOPadIn``       ``scan_en``        in      n/a    IOVDD   Metal5     scan shift enable
87   north  21     443.0, 2215.0   443.0, 2340.0    ``u_pad_vdd_north0``    ``sg13g2_IOPadVdd``      ``VDD``            power   n/a    VDD     TopMetal2  core supply
88   north  22     361.0, 2215.0   361.0, 2340.0    ``u_pad_vss_north0``    ``sg13g2_IOPadVss``      ``VSS``            ground  n/a    VDD     TopMetal2  core ground
===  =====  =====  ==============  ===============  ======================  =======================  =================  ======  =====  ======  =========  ===========================================
