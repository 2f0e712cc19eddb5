Crimson-SAFT integration
========================

Crimson-SAFT is a flat hard macro of 3,534.05 x 1,034.72 um in IHP SG13G2
that focuses Lamb-wave records into a rolling image. It is placed between the
digitizer buffer, which it faces with its record stream pins on the north edge,
and the fabric, which it faces with every other pin on the south edge. The
block holds seven SRAM macros and 37,512 placed cells (run 14), runs its core at 100 MHz
on ``clk`` and its control ring node at 25 MHz on ``ring_clk``, and takes one
supply pair, ``VDD`` and ``VSS``. The behaviour at its ports is defined in
*Crimson-SAFT interface*.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/flow/views``, and ``make eco`` those of the ECO into
``build/flow/views-eco``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``saft.gds``
     - layout with the SRAM macros merged in
   * - ``saft.lef``
     - abstract: outline, pins and obstructions
   * - ``saft_slow.lib``, ``saft_fast.lib``
     - timing models at the slow and fast corners
   * - ``saft.v``
     - final netlist
   * - ``saft.spef``
     - parasitics of the routed block
   * - ``saft_func.sdc``, ``saft_shift.sdc``
     - the block's constraints in the functional and scan shift modes
   * - ``saft_antenna.csv``
     - antenna figures of every signal pin, as written into the LEF, with
       the block's own metal area behind each pin by layer

Each Liberty model is written in a session that has its own corner alone
loaded. With both corners loaded, the fast model took the slow corner's
clock-to-output times. The SDC files are the block's own, for timing the
netlist with its SPEF. Their port delays are counted from a register clock pin
inside the block (see `Clocks and port timing`_), so they do not apply at the
chip level, where the chip's own constraints take their place.

``make check-views`` holds the LEF and the models to the final database and to
the functional port budgets, and ``make check-views-bad`` shows it refusing
edited copies with a pin moved, a pin removed and a setup arc made too long.
Release 1.4 is the base layers' own layout, whose views ``make views``
writes into ``build/flow/views``. An ECO's views would go to
``build/flow/views-eco``, as release 1.2's did. Figures below that are read
from the views name run 14, the layout of release 1.4, built from the flow of
commit ``2c5475c``, with release 1.3's (run 13) beside them where they
changed. Where release 1.0's figures (run 09, commit ``f7f6f08``) differ and
the chip may depend on them, they are given too.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - SRAM macros
   * - ``saft_slow.lib``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
   * - ``saft_fast.lib``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C

The kit characterizes its SRAM fast models at -55 C only, so the fast model
combines cells at -40 C with macros at -55 C, as the flow's fast corner does. Both
models use the same parasitics, from the one set of extraction rules that the
flow has for the kit. There is no typical model.

The models are extracted timing models with scalar setup and hold values, and
with clock-to-output delays tabulated against the load. They leave out:

* the 5% on-chip variation of the block's sign-off, since they are written
  without derates, and the clock uncertainty,
* the dependence of setup and hold on the input slew,
* minimum clock-to-output delays, so hold at the block's outputs cannot be
  timed from the models (it was met in the block's sign-off against an
  output delay of 0),
* the paths inside the block, which the block's sign-off covers,
* power, leakage and noise.

The models were written with ``scan_en`` and ``scan_mode`` left free, so they
contain arcs from both. In functional use both pins are tied low and the chip
sets them constant in its own constraints.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 57 12 13

   * - Interface
     - Ports
     - Edge
     - Pins
   * - record stream
     - ``rec_valid``, ``rec_ready``, ``rec_first``, ``rec_data[15:0]``
     - north
     - 19
   * - image stream
     - ``img_valid``, ``img_ready``, ``img_first``, ``img_last``,
       ``img_data[63:0]``
     - south
     - 68
   * - control ring
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[15:0]``
     - south
     - 36
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - 4
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 18

No pin is on the east or west edge. In runs 09 and 10 the north pins lie between
x = 1,687 and 1,847 um, between the two record banks, and the south pins
between x = 1,537 and 1,996 um, in the channel between image banks 1 and 2.
The gate and diffusion areas in the tables are the LEF's antenna figures (see
`Antennas`_). The tables are written from run 14's LEF, whose pins ``make
check-pins`` found at release 1.0's (run 09) place, layer and size.

.. pin table begin (generated by scripts/pin_table.py)

The tables below were generated by ``scripts/pin_table.py`` from the LEF of run 14 (145 signal pins). X and Y give the centre of each pin's shape in um from the lower left corner of the block, and Size its width and height.

Outline: 3534.045 x 1034.725 um.

.. table:: Record stream

   ================  ===  =====  ======  ========  ========  =============  ===============  ====================
   Pin               Dir  Edge   Layer   X (um)    Y (um)    Size (um)      Gate area (um2)  Diffusion area (um2)
   ================  ===  =====  ======  ========  ========  =============  ===============  ====================
   ``rec_data[0]``   in   north  Metal2  1836.960  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_data[1]``   in   north  Metal2  1804.320  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[2]``   in   north  Metal2  1818.720  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[3]``   in   north  Metal2  1810.080  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[4]``   in   north  Metal2  1839.840  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[5]``   in   north  Metal2  1836.000  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[6]``   in   north  Metal2  1846.560  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[7]``   in   north  Metal2  1843.680  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[8]``   in   north  Metal2  1812.960  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_data[9]``   in   north  Metal2  1697.760  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[10]``  in   north  Metal2  1838.880  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[11]``  in   north  Metal2  1844.640  1034.365  0.200 x 0.720  0.1092           2.0154
   ``rec_data[12]``  in   north  Metal2  1842.720  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_data[13]``  in   north  Metal2  1845.600  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_data[14]``  in   north  Metal2  1841.760  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_data[15]``  in   north  Metal2  1840.800  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_first``     in   north  Metal2  1687.200  1034.365  0.200 x 0.720  0.1807           2.0154
   ``rec_ready``     out  north  Metal2  1688.160  1034.365  0.200 x 0.720  -                0.7086
   ``rec_valid``     in   north  Metal2  1689.120  1034.365  0.200 x 0.720  0.1807           2.0154
   ================  ===  =====  ======  ========  ========  =============  ===============  ====================

.. table:: Image stream

   ================  ===  =====  ======  ========  ======  =============  ===============  ====================
   Pin               Dir  Edge   Layer   X (um)    Y (um)  Size (um)      Gate area (um2)  Diffusion area (um2)
   ================  ===  =====  ======  ========  ======  =============  ===============  ====================
   ``img_data[0]``   out  south  Metal2  1595.040  0.360   0.200 x 0.720  -                0.7086
   ``img_data[1]``   out  south  Metal2  1554.720  0.360   0.200 x 0.720  -                0.7086
   ``img_data[2]``   out  south  Metal2  1584.480  0.360   0.200 x 0.720  -                0.7086
   ``img_data[3]``   out  south  Metal2  1540.320  0.360   0.200 x 0.720  -                0.7086
   ``img_data[4]``   out  south  Metal2  1567.200  0.360   0.200 x 0.720  -                0.7086
   ``img_data[5]``   out  south  Metal2  1750.560  0.360   0.200 x 0.720  -                0.7086
   ``img_data[6]``   out  south  Metal2  1744.800  0.360   0.200 x 0.720  -                0.7086
   ``img_data[7]``   out  south  Metal2  1678.560  0.360   0.200 x 0.720  -                0.7086
   ``img_data[8]``   out  south  Metal2  1556.640  0.360   0.200 x 0.720  -                0.7086
   ``img_data[9]``   out  south  Metal2  1585.440  0.360   0.200 x 0.720  -                0.7086
   ``img_data[10]``  out  south  Metal2  1591.200  0.360   0.200 x 0.720  -                0.7086
   ``img_data[11]``  out  south  Metal2  1565.280  0.360   0.200 x 0.720  -                0.7086
   ``img_data[12]``  out  south  Metal2  1761.120  0.360   0.200 x 0.720  -                0.7086
   ``img_data[13]``  out  south  Metal2  1772.640  0.360   0.200 x 0.720  -                0.7086
   ``img_data[14]``  out  south  Metal2  1949.280  0.360   0.200 x 0.720  -                0.7086
   ``img_data[15]``  out  south  Metal2  1542.240  0.360   0.200 x 0.720  -                0.7086
   ``img_data[16]``  out  south  Metal2  1729.440  0.360   0.200 x 0.720  -                0.7086
   ``img_data[17]``  out  south  Metal2  1626.720  0.360   0.200 x 0.720  -                0.7086
   ``img_data[18]``  out  south  Metal2  1996.320  0.360   0.200 x 0.720  -                0.7068
   ``img_data[19]``  out  south  Metal2  1995.360  0.360   0.200 x 0.720  -                0.7068
   ``img_data[20]``  out  south  Metal2  1994.400  0.360   0.200 x 0.720  -                0.7086
   ``img_data[21]``  out  south  Metal2  1993.440  0.360   0.200 x 0.720  -                0.7086
   ``img_data[22]``  out  south  Metal2  1992.480  0.360   0.200 x 0.720  -                0.7068
   ``img_data[23]``  out  south  Metal2  1597.920  0.360   0.200 x 0.720  -                0.7086
   ``img_data[24]``  out  south  Metal2  1991.520  0.360   0.200 x 0.720  -                0.7086
   ``img_data[25]``  out  south  Metal2  1990.560  0.360   0.200 x 0.720  -                0.7086
   ``img_data[26]``  out  south  Metal2  1989.600  0.360   0.200 x 0.720  -                0.7086
   ``img_data[27]``  out  south  Metal2  1988.640  0.360   0.200 x 0.720  -                0.7086
   ``img_data[28]``  out  south  Metal2  1987.680  0.360   0.200 x 0.720  -                0.7086
   ``img_data[29]``  out  south  Metal2  1986.720  0.360   0.200 x 0.720  -                0.7068
   ``img_data[30]``  out  south  Metal2  1545.120  0.360   0.200 x 0.720  -                0.7086
   ``img_data[31]``  out  south  Metal2  1985.760  0.360   0.200 x 0.720  -                0.7068
   ``img_data[32]``  out  south  Metal2  1984.800  0.360   0.200 x 0.720  -                0.7086
   ``img_data[33]``  out  south  Metal2  1983.840  0.360   0.200 x 0.720  -                0.7086
   ``img_data[34]``  out  south  Metal2  1982.880  0.360   0.200 x 0.720  -                0.7086
   ``img_data[35]``  out  south  Metal2  1981.920  0.360   0.200 x 0.720  -                0.7086
   ``img_data[36]``  out  south  Metal2  1980.960  0.360   0.200 x 0.720  -                0.7086
   ``img_data[37]``  out  south  Metal2  1980.000  0.360   0.200 x 0.720  -                0.7086
   ``img_data[38]``  out  south  Metal2  1979.040  0.360   0.200 x 0.720  -                0.7086
   ``img_data[39]``  out  south  Metal2  1978.080  0.360   0.200 x 0.720  -                0.7086
   ``img_data[40]``  out  south  Metal2  1977.120  0.360   0.200 x 0.720  -                0.7086
   ``img_data[41]``  out  south  Metal2  1976.160  0.360   0.200 x 0.720  -                0.7086
   ``img_data[42]``  out  south  Metal2  1975.200  0.360   0.200 x 0.720  -                0.7086
   ``img_data[43]``  out  south  Metal2  1974.240  0.360   0.200 x 0.720  -                0.7086
   ``img_data[44]``  out  south  Metal2  1973.280  0.360   0.200 x 0.720  -                0.7086
   ``img_data[45]``  out  south  Metal2  1972.320  0.360   0.200 x 0.720  -                0.7086
   ``img_data[46]``  out  south  Metal2  1971.360  0.360   0.200 x 0.720  -                0.7086
   ``img_data[47]``  out  south  Metal2  1970.400  0.360   0.200 x 0.720  -                0.7086
   ``img_data[48]``  out  south  Metal2  1969.440  0.360   0.200 x 0.720  -                0.7086
   ``img_data[49]``  out  south  Metal2  1968.480  0.360   0.200 x 0.720  -                0.7086
   ``img_data[50]``  out  south  Metal2  1967.520  0.360   0.200 x 0.720  -                0.7086
   ``img_data[51]``  out  south  Metal2  1966.560  0.360   0.200 x 0.720  -                0.7086
   ``img_data[52]``  out  south  Metal2  1965.600  0.360   0.200 x 0.720  -                0.7086
   ``img_data[53]``  out  south  Metal2  1964.640  0.360   0.200 x 0.720  -                0.7086
   ``img_data[54]``  out  south  Metal2  1963.680  0.360   0.200 x 0.720  -                0.7086
   ``img_data[55]``  out  south  Metal2  1962.720  0.360   0.200 x 0.720  -                0.7086
   ``img_data[56]``  out  south  Metal2  1961.760  0.360   0.200 x 0.720  -                0.7086
   ``img_data[57]``  out  south  Metal2  1960.800  0.360   0.200 x 0.720  -                0.7086
   ``img_data[58]``  out  south  Metal2  1959.840  0.360   0.200 x 0.720  -                0.7086
   ``img_data[59]``  out  south  Metal2  1958.880  0.360   0.200 x 0.720  -                0.7086
   ``img_data[60]``  out  south  Metal2  1957.920  0.360   0.200 x 0.720  -                0.7086
   ``img_data[61]``  out  south  Metal2  1956.960  0.360   0.200 x 0.720  -                0.7086
   ``img_data[62]``  out  south  Metal2  1956.000  0.360   0.200 x 0.720  -                0.7086
   ``img_data[63]``  out  south  Metal2  1955.040  0.360   0.200 x 0.720  -                0.7086
   ``img_first``     out  south  Metal2  1552.800  0.360   0.200 x 0.720  -                0.7086
   ``img_last``      out  south  Metal2  1568.160  0.360   0.200 x 0.720  -                0.7086
   ``img_ready``     in   south  Metal2  1550.880  0.360   0.200 x 0.720  0.1807           2.0154
   ``img_valid``     out  south  Metal2  1586.400  0.360   0.200 x 0.720  -                0.7086
   ================  ===  =====  ======  ========  ======  =============  ===============  ====================

.. table:: Control ring

   =====================  ===  =====  ======  ========  ======  =============  ===============  ====================
   Pin                    Dir  Edge   Layer   X (um)    Y (um)  Size (um)      Gate area (um2)  Diffusion area (um2)
   =====================  ===  =====  ======  ========  ======  =============  ===============  ====================
   ``ring_in_data[0]``    in   south  Metal2  1570.080  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[1]``    in   south  Metal2  1541.280  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[2]``    in   south  Metal2  1547.040  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[3]``    in   south  Metal2  1572.960  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[4]``    in   south  Metal2  1548.000  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[5]``    in   south  Metal2  1589.280  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[6]``    in   south  Metal2  1573.920  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[7]``    in   south  Metal2  1553.760  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[8]``    in   south  Metal2  1549.920  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[9]``    in   south  Metal2  1574.880  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[10]``   in   south  Metal2  1587.360  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[11]``   in   south  Metal2  1588.320  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[12]``   in   south  Metal2  1571.040  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[13]``   in   south  Metal2  1548.960  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[14]``   in   south  Metal2  1560.480  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_data[15]``   in   south  Metal2  1592.160  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_first``      in   south  Metal2  1593.120  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_in_valid``      in   south  Metal2  1564.320  0.360   0.200 x 0.720  0.1807           2.0154
   ``ring_out_data[0]``   out  south  Metal2  1575.840  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[1]``   out  south  Metal2  1555.680  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[2]``   out  south  Metal2  1546.080  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[3]``   out  south  Metal2  1578.720  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[4]``   out  south  Metal2  1559.520  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[5]``   out  south  Metal2  1557.600  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[6]``   out  south  Metal2  1537.440  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[7]``   out  south  Metal2  1579.680  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[8]``   out  south  Metal2  1569.120  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[9]``   out  south  Metal2  1562.400  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[10]``  out  south  Metal2  1561.440  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[11]``  out  south  Metal2  1594.080  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[12]``  out  south  Metal2  1576.800  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[13]``  out  south  Metal2  1538.400  0.360   0.200 x 0.720  -                0.7068
   ``ring_out_data[14]``  out  south  Metal2  1566.240  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_data[15]``  out  south  Metal2  1577.760  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_first``     out  south  Metal2  1590.240  0.360   0.200 x 0.720  -                0.7086
   ``ring_out_valid``     out  south  Metal2  1580.640  0.360   0.200 x 0.720  -                0.7068
   =====================  ===  =====  ======  ========  ======  =============  ===============  ====================

.. table:: Clocks and resets

   ==============  ===  =====  ======  ========  ======  =============  ===============  ====================
   Pin             Dir  Edge   Layer   X (um)    Y (um)  Size (um)      Gate area (um2)  Diffusion area (um2)
   ==============  ===  =====  ======  ========  ======  =============  ===============  ====================
   ``clk``         in   south  Metal2  1596.960  0.360   0.200 x 0.720  1.4508           2.0154
   ``ring_clk``    in   south  Metal2  1558.560  0.360   0.200 x 0.720  0.3146           4.0308
   ``ring_rst_n``  in   south  Metal2  1539.360  0.360   0.200 x 0.720  0.1807           2.0154
   ``rst_n``       in   south  Metal2  1583.520  0.360   0.200 x 0.720  0.1807           2.0154
   ==============  ===  =====  ======  ========  ======  =============  ===============  ====================

.. table:: Scan

   ===============  ===  =====  ======  ========  ======  =============  ===============  ====================
   Pin              Dir  Edge   Layer   X (um)    Y (um)  Size (um)      Gate area (um2)  Diffusion area (um2)
   ===============  ===  =====  ======  ========  ======  =============  ===============  ====================
   ``scan_en``      in   south  Metal2  1596.000  0.360   0.200 x 0.720  1.4508           2.0154
   ``scan_in[0]``   in   south  Metal2  1543.200  0.360   0.200 x 0.720  0.2132           2.0154
   ``scan_in[1]``   in   south  Metal2  1581.600  0.360   0.200 x 0.720  0.1807           2.0154
   ``scan_in[2]``   in   south  Metal2  1544.160  0.360   0.200 x 0.720  0.1807           2.0154
   ``scan_in[3]``   in   south  Metal2  1662.240  0.360   0.200 x 0.720  0.1092           2.0154
   ``scan_in[4]``   in   south  Metal2  1884.960  0.360   0.200 x 0.720  0.1092           2.0154
   ``scan_in[5]``   in   south  Metal2  1954.080  0.360   0.200 x 0.720  0.1092           2.0154
   ``scan_in[6]``   in   south  Metal2  1953.120  0.360   0.200 x 0.720  0.1807           2.0154
   ``scan_in[7]``   in   south  Metal2  1563.360  0.360   0.200 x 0.720  0.1807           2.0154
   ``scan_mode``    in   south  Metal2  1598.880  0.360   0.200 x 0.720  1.4508           2.0154
   ``scan_out[0]``  out  south  Metal2  1551.840  0.360   0.200 x 0.720  -                0.7086
   ``scan_out[1]``  out  south  Metal2  1582.560  0.360   0.200 x 0.720  -                0.7068
   ``scan_out[2]``  out  south  Metal2  1730.400  0.360   0.200 x 0.720  -                0.7086
   ``scan_out[3]``  out  south  Metal2  1759.200  0.360   0.200 x 0.720  -                0.7086
   ``scan_out[4]``  out  south  Metal2  1952.160  0.360   0.200 x 0.720  -                0.7068
   ``scan_out[5]``  out  south  Metal2  1951.200  0.360   0.200 x 0.720  -                0.7068
   ``scan_out[6]``  out  south  Metal2  1950.240  0.360   0.200 x 0.720  -                2.8272
   ``scan_out[7]``  out  south  Metal2  1572.000  0.360   0.200 x 0.720  -                0.7086
   ===============  ===  =====  ======  ========  ======  =============  ===============  ====================

.. pin table end

Supplies
--------

The block has one supply pair, whose pins are the straps of its top grid.
Every strap of the grid and both sides of each ring are pins. The straps in
the LEF of run 14 are those below, in count, width, centres and extent, as in
run 09's (release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - Net
     - Layer
     - Ring (5 um wide)
     - Straps (2.2 um wide, every 75.6 um)
   * - ``VDD``
     - TopMetal1
     - outer, west and east sides
     - 46 upright, centres x = 69.16 to 3,471.16 um, from y = 2.40 to
       1,033.32 um
   * - ``VDD``
     - TopMetal2
     - outer, south and north sides
     - 13 across, centres y = 70.30 to 977.50 um, from x = 1.26 to
       3,532.98 um
   * - ``VSS``
     - TopMetal1
     - inner, west and east sides
     - 47 upright, centres x = 31.36 to 3,508.96 um, from y = 2.40 to
       1,033.32 um
   * - ``VSS``
     - TopMetal2
     - inner, south and north sides
     - 14 across, centres y = 32.50 to 1,015.30 um, from x = 1.26 to
       3,532.98 um

On each layer the ``VDD`` and ``VSS`` straps alternate, 37.8 um apart. The
chip grid must connect to every strap on TopMetal1 or TopMetal2, because the
block's IR drop was measured with the supply at its pins
(*Crimson-SAFT specification*, Floorplan) and the grid inside has nothing else
to draw from. A chip grid on the same 75.6 um pitch can meet the straps where
they end, within 2.5 um of the edges of the outline.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - power on the workload run, typical corner (1.20 V, 25 C)
     - 39.5 mW (release 1.3: 39.5 mW, release 1.2: 44.7 mW, release 1.0: 58.4 mW)
     - 14
   * - mean current on ``VDD`` and on ``VSS`` at 1.20 V
     - 32.9 mA (release 1.3: 32.9 mA)
     - 14
   * - static IR drop inside the block, ``VDD``
     - 0.069% of the supply (release 1.3: 0.061%)
     - 14
   * - static IR drop inside the block, ``VSS``
     - 0.069% of the supply (release 1.3: 0.059%)
     - 14

The block's limit is 2% per rail, measured from its pins, and it takes 3.4%
of that limit on ``VDD`` and 3.4% on ``VSS``. The chip grid's own drop up to the
block's pins adds to these figures, so the chip must keep its drop at the
pins within what its supply budget leaves after the block's. The clock tree
drew 5.7 mW and the SRAM macros 20.8 mW of the 39.5 mW of run 14, as in
release 1.3, against 7.3 mW of the clock tree in release 1.2 and 19.8 mW in
release 1.0 (run records, Run 10, Run 13 and Run 14).

Clocks and port timing
----------------------

``clk`` enters on the south edge at x = 1,596.96 um and ``ring_clk`` at
x = 1,558.56 um (release 1.0's pins, kept since). ``clk`` feeds the east-west trunk described in
*Crimson-SAFT specification*, Clocking and timing, and ``ring_clk`` a small
tree in the centre channel. The clock arrives at the block's registers after
the insertion delay below, which the models carry as ``min_clock_tree_path``
and ``max_clock_tree_path`` on each clock pin.

.. list-table:: Insertion delay in the models (ns): release 1.4 (run 14) beside release 1.3 (run 13)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, earliest to latest, 1.4
     - Budget reference, 1.4
     - Registers, earliest to latest, 1.3
     - Budget reference, 1.3
   * - ``clk``
     - slow
     - 2.607 to 3.264
     - 2.905
     - 2.668 to 3.424
     - 3.050
   * - ``clk``
     - fast
     - 1.173 to 1.461
     - 1.287
     - 1.181 to 1.561
     - 1.350
   * - ``ring_clk``
     - slow
     - 0.869 to 0.916
     - 0.894
     - 0.801 to 0.832
     - 0.818
   * - ``ring_clk``
     - fast
     - 0.381 to 0.401
     - 0.392
     - 0.352 to 0.368
     - 0.360

The figures are nominal, with the extracted parasitics and without on-chip
variation, and come from ``make check-views``. The ``clk`` tree has the gated
branches of the lanes, the drain and the sequencer since release 1.3, and the
balance step brings every other branch to the deepest of them. In release 1.4
the budget reference is 0.145 ns earlier at slow and 0.063 ns earlier at fast
than release 1.3's, and ``ring_clk``'s 0.076 and 0.032 ns later. Release
1.2's reference was 2.572 ns and 1.143 ns for ``clk`` and 0.760 ns and
0.338 ns for ``ring_clk``, and release 1.0's 2.514 ns and 1.156 ns for
``clk`` and 0.757 ns and 0.345 ns for ``ring_clk``. The sign-off of run 14,
which applies the 5% variation, gave a ``clk`` latency of 3.00 ns with
0.716 ns of skew at slow (release 1.3: 3.14 ns and 0.799 ns, release 1.0:
2.56 ns and 0.195 ns), and the registers on port paths within 0.283 ns of
their mean arrival (release 1.3: 0.423 ns), which the sign-off's port-skew
check passed.

The port budgets are counted from the clock edge at the block's registers.
The constraints take it at the register whose arrival is nearest the mean
arrival (the budget reference above). So the chip's
tree must bring the edge to ``clk`` and ``ring_clk`` earlier than to the
neighbouring registers by the insertion delay, at each corner. For example, a
chip tree that balanced ``clk`` like a flop's clock pin would clock the
block's registers about 2.5 ns after their neighbours at slow. The fabric
would then have about 1.5 ns of its 4.0 ns on the image stream outputs, and the
record stream inputs would need 2.5 ns of delay outside to keep their hold.

The block was timed with these budgets in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 46 16 19 19

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``rec_*``
     - ``clk``
     - 3.5
     - 3.5
   * - ``img_*``
     - ``clk``
     - 4.0
     - 4.0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20.0
     - 20.0
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 5.0
     - 5.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 5.0
     - 5.0

These are maximum delays outside the block, and the minimum delay is 0 on every
port. ``clk`` has a period of 10 ns and ``ring_clk`` of 40 ns. Both clocks have
an uncertainty of 0.3 ns for setup and 0.05 ns for hold, and the block was
timed with 5% on-chip variation.
Every input was driven by an ``sg13g2_buf_4`` and every output loaded with
10 fF. The two clocks are asynchronous, and each crossing inside the block is
synchronized, so the chip needs no timing relation between them.

``make check-views`` found that the models of run 14 meet these budgets at
both corners, with the uncertainty but without on-chip variation. An input's
setup margin is the period less its setup arc, its input delay, the
reference arrival and the uncertainty, and an output's margin is found the same
way from its clock-to-output delay at 10 fF. The worst margins (ns) are:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``rec_valid``, ``rec_first``, ``rec_data``
     - +3.153
     - +0.732
     - +4.984
     - +0.257
   * - ``img_ready``
     - +2.673
     - +0.889
     - +4.439
     - +0.314
   * - ``ring_in_*``
     - +16.421
     - +0.666
     - +18.335
     - +0.269
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - +0.903
     - +0.519
     - +3.047
     - +0.223
   * - ``scan_in[7]``
     - +33.432
     - +1.007
     - +34.182
     - +0.381
   * - ``rec_ready``
     - +4.829
     - not modelled
     - +5.611
     - not modelled
   * - ``img_valid``, ``img_first``, ``img_last``, ``img_data``
     - +4.146
     - not modelled
     - +5.079
     - not modelled
   * - ``ring_out_*``
     - +18.324
     - not modelled
     - +19.131
     - not modelled
   * - ``scan_out[6:0]``
     - +3.107
     - not modelled
     - +4.036
     - not modelled
   * - ``scan_out[7]``
     - +33.810
     - not modelled
     - +34.330
     - not modelled

``scan_en`` and ``scan_mode`` are held constant in both modes of the block's
sign-off, so their margins come from the models alone.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, and the chip may assert and release them at any time, without regard to
either clock, because the block releases each reset through a synchronizer in
every clock domain that it reaches. Their assertion, release and minimum
lengths, and what a reset of one domain alone does at the ports, are given in
*Crimson-SAFT interface*, section Resets. In short, during a core reset
``rec_ready`` and ``img_valid`` stay low and the ring node answers accesses to
the core with an error (a read whose header has already left with status 1
still gets its two data words), and during a ring reset ``ring_out_valid`` and
``ring_out_first`` stay low while the core runs on.

The models hold setup arcs from ``rst_n`` to both clocks and from
``ring_rst_n`` to ``ring_clk``, and no hold arcs. They come from the reset
synchronizers, so the chip can time both resets as asynchronous inputs. In
test mode ``scan_mode`` bypasses the synchronizers and the tester drives every
flop's reset directly.

In a two-state simulation that starts from random values (Verilator with
``+verilator+rand+reset+2``), the register block's shadow and working
registers, which sit behind clock gates that are closed during a reset, are
cleared only if the synchronized core reset falls during the simulation. When
its synchronizer starts at 0 they keep their start values, and the block may
then run with a random pitch, dwell setting or weights until the ring writes
and applies them. On the RTL of releases 1.3 and 1.4 ``make reset-seeds`` shows
this in 5 of 40 seeds of the ring reset run (*Crimson-SAFT design review*, row 27). The
cells' reset is level-sensitive, so the silicon is not affected. A chip-level
simulation that starts from zeros, as the block's other bench runs do, starts
these registers at their reset values; one that writes every shadow register
and applies them before it checks images replaces the start values, since an
apply loads the whole working set from the shadows (the RTL, register block;
not run as a test).

Routing over the block
----------------------

The LEF blocks every layer from Metal1 to TopMetal2 over the whole outline
(x = 1.26 to 3,532.98 um, the full height), so the chip's router takes no wire
over the block and routes around it. Inside, signals use Metal1 to Metal5, and
run 14 has no signal wire above Metal5. The LEF of run 14 has one obstruction
on each of those seven layers, as described. The grid uses all layers except
Metal2 to Metal4:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - Metal1
     - cell pins, signals and the rails of the cell rows
   * - Metal2 to Metal4
     - signals, and the SRAM macros' own wiring and supply pins on Metal4
   * - Metal5
     - signals, and ``VDD`` and ``VSS`` straps across each SRAM macro every
       30 um
   * - TopMetal1, TopMetal2
     - the ring and the straps of the top grid only

TopMetal1 and TopMetal2 therefore carry nothing but the grid, which leaves
about 35 um between neighbouring straps on each layer. Routing chip signals
there would need a LEF with the grid's shapes alone as obstructions on those
two layers, which we have not made or checked.

Antennas
--------

Every signal pin in the LEF carries the antenna figures of what it connects to
inside the block, which ``scripts/lef_antenna.tcl`` reads from the final
database during ``make views``:

* ``ANTENNAGATEAREA``, on an input the gate area of the first cell behind the
  pin,
* ``ANTENNADIFFAREA``, on an input the diffusion of its antenna diode and on an
  output that of the driving buffer,
* ``ANTENNAPARTIALMETALAREA``, the block's own wire from the pin to those cells,
  by layer.

``saft_antenna.csv`` holds the same figures. Each of the 51 signal inputs has an
``sg13g2_antennanp`` diode of 2.0154 um2 inside the block. It is placed beside
the input's first cell, except on ``clk`` and ``ring_clk``, whose first cell is
the root buffer of the clock tree and whose diodes are placed at the pin. In
run 14 (release 1.4) the flow's antenna repair added a second diode on
``ring_clk``, and the pins fall into these groups:

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Pins
     - Cell behind the pin
     - Gate area (um2)
     - Diffusion area (um2)
     - Metal at a ratio of 20,000 (um2)
   * - ``img_ready``, ``rec_data[0]``, ``rec_data[8]``, ``rec_data[15:12]``, ``rec_first``, ``rec_valid``, ``ring_in_data[15:0]``, ``ring_in_first``, ``ring_in_valid``, ``ring_rst_n``, ``rst_n``, ``scan_in[2:1]``, ``scan_in[7:6]``
     - ``sg13g2_buf_1`` and the diode
     - 0.1807
     - 2.0154
     - 3,614
   * - ``scan_in[0]``
     - ``sg13g2_buf_2`` and the diode
     - 0.2132
     - 2.0154
     - 4,264
   * - ``rec_data[7:1]``, ``rec_data[11:9]``, ``scan_in[5:3]``
     - ``sg13g2_dlygate4sd3_1`` and the diode
     - 0.1092
     - 2.0154
     - 2,184
   * - ``ring_clk``
     - ``sg13g2_buf_4`` and two diodes
     - 0.3146
     - 4.0308
     - 6,292
   * - ``clk``, ``scan_en``, ``scan_mode``
     - ``sg13g2_buf_16`` and the diode
     - 1.4508
     - 2.0154
     - 29,016
   * - ``img_data[19:18]``, ``img_data[22]``, ``img_data[29]``,
       ``img_data[31]``, ``ring_out_data[0]``, ``ring_out_data[3]``,
       ``ring_out_data[13:8]``, ``ring_out_valid``, ``scan_out[1]``,
       ``scan_out[5:4]``
     - ``sg13g2_buf_2``
     - -
     - 0.7068
     - set by the chip's gates
   * - ``scan_out[6]``
     - ``sg13g2_buf_8``
     - -
     - 2.8272
     - set by the chip's gates
   * - every other output
     - ``sg13g2_buf_1``
     - -
     - 0.7086
     - set by the chip's gates

Against release 1.3 (run 13) 33 pins changed their figures, with the cells
behind them, since the layout is new: ``rst_n`` now has an ``sg13g2_buf_1``
(0.1807 um2 of gate, 0.2132 before), ``ring_clk`` an ``sg13g2_buf_4`` with
two diodes (0.3146 um2 of gate and 4.0308 um2 of diffusion, where an
``sg13g2_buf_8`` of 0.7254 um2 and one diode were), ``rec_data[0]``,
``rec_data[8]``, ``rec_data[15:12]``, ``scan_in[1]`` and ``scan_in[2]`` an
``sg13g2_buf_1`` (0.1807 um2, where an ``sg13g2_dlygate4sd3_1`` of 0.1092 um2
was), ``scan_in[3]`` and ``scan_in[4]`` an ``sg13g2_dlygate4sd3_1`` (0.1092
um2, 0.1807 before), and 21 outputs swapped between the ``sg13g2_buf_1`` and
``sg13g2_buf_2`` drivers, whose diffusion differs by 0.0018 um2. A chip that
checked its nets against an earlier release's figures should check those pins
again; the pin table above gives every pin's figures of release 1.4.

The kit's antenna rules limit the ratio of a net's cumulative metal area to the
gate area on the net. The limit is 200 without a diode (rule Ant.b of the kit's
deck) and 20,000 when the diffusion on the net is over 0.16 um2 (rule Ant.e).
Every pin of the block brings more diffusion than that, the input's diode or
the output's driver, so the kit's deck holds the chip's net on any pin to a
ratio of 20,000. The last column above is that limit on an input's own gate
area. The block's own wire behind the pin counts against it, and any gate that
the chip adds on the net raises it. For example, ``rst_n`` allows the chip
about 3,614 um2 of metal, about 18 mm of Metal2 at its minimum width of
0.2 um.

The kit's technology LEF gives routers a curve against the diffusion area
instead (``ANTENNACUMDIFFAREARATIO``). At an input's 2.0154 um2 it allows a
ratio of about 40,300, about twice what the deck allows, and at an
output's driver of 0.7068 um2 about 14,100. A chip router that trusts
the LEF can therefore leave a wire on an input that the kit's deck flags, so
the chip must check its own GDS with the kit's antenna deck. The block's own
wiring passed the antenna check of run 14's sign-off, which found no net over the rules.

Scan
----

Scan is full, with muxed scan flops and clock gates that take ``scan_en`` as
their test enable. In functional use ``scan_en`` and ``scan_mode`` must be tied
low, and ``scan_in`` tied to either level. ``scan_mode`` bypasses the reset
synchronizers and holds the SRAMs disabled. The eight chains do not cross a
clock:

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 872, 871, 871, 872, 871, 871 and 871
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 118

The counts are those of run 14, in whose final netlist ``make scan-check``
shifted through all eight chains and their 6,217 flops. The shift mode
(``saft_shift.sdc``) runs both clocks at 40 ns and holds ``scan_en`` and
``scan_mode`` at 1. Every port then has 10 ns of input and output delay against
its own clock, which is ``ring_clk`` for the ring ports, ``scan_in[7]`` and
``scan_out[7]`` and ``clk`` for the others. The minimum delay, uncertainty,
drivers and loads are those of the functional mode.

Spare cells
-----------

From release 1.2 the base layers hold 766 spare cells in 51 clusters, with
208 tie cells that hold their inputs low (*Crimson-SAFT specification*, Spare
cells). A later fix can use them with new metal and via masks alone. The ECO
stage of the flow takes the free spare of the needed kind that adds the least
wire, within 200 um of the pin that it drives, and routes only the nets that
the change touches. Release 1.2 made its change that way on four
``sg13g2_nor2b_1``. Release 1.3 took that change into its RTL, with new base
layers whose spares were placed by a plan made again from its own placement.
Release 1.4's base layers are new again, with the spares of that plan, and no
change is pending, so all 766 are free:

.. list-table:: Spares of release 1.4 (run 14)
   :header-rows: 1

   * - Kind
     - Free
   * - ``sg13g2_nand2_1``, ``nor2_1``, ``nand2b_1``, ``nor2b_1``,
       ``a21oi_1``, ``o21ai_1``, ``inv_1``, ``buf_1``
     - 62 each
   * - ``sg13g2_inv_4``, ``buf_4``
     - 51 each
   * - ``sg13g2_mux2_1``
     - 84
   * - ``sg13g2_dfrbp_1``
     - 84

By region, the west of the logic (x below 1,200 um) holds 11 general and 3
unit clusters, the centre (1,200 to 2,400 um) 17 and 4, and the east 12 and 4,
as in release 1.2. The plan (``flow/spares.plan``) gives every cluster's
point. ``make check-spares`` on the final database lists the free spares by
kind.

What was not run
----------------

The following were not run, or did not finish, on the layout of run 14
(release 1.4):

* a chip-level placement, routing or timing run with these views,
* timing at the typical corner, for which there is no model (the power figure
  is at typical),
* hold at the block's outputs from the models, which have no minimum delays.

The kit's extra DRC rules, which the sign-off configuration leaves out at this
size, gave no marker on run 09's GDS (release 1.0), on run 12's GDS (release
1.2) and on run 13's GDS (release 1.3) with ``make drc-extra``. On run 14's
GDS every deck but the one of LU.c and LU.c1 gave no marker, and that deck had
not finished when these notes were written; ``make drc-lu``, the project's
own check of those two rules, gave 0 markers.

``make check-views`` and ``make check-views-bad`` were run on the views of
run 14. The views' netlist, SPEF and SDC were not timed again outside the
block's sign-off.
