Second sign-off
===============

This is the second whole sign-off of the routed chip, ``make BUILD=build/flow4 signoff
SIGNOFF_OPTIONS=--record``, on the committed RTL (``EVENT_SLOTS`` = 4, reorder stage of
8 entries, 41,745 cells after synthesis). The layout was built from an empty build folder
by the flow's own scripts, with no scratch copy of any stage. The run wrote
``runs/signoff.csv``.

The second round of the first record (commit 9a70eed, routed past its overflow) did not
reach a verdict. Its log stops after the parasitics check, so nothing from it is compared
here.

Changes to the flow
-------------------

Global route overflow
~~~~~~~~~~~~~~~~~~~~~

On this RTL the first global route left one gcell edge over its adjusted capacity, with free
tracks, and the route script stopped as it must:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:_19854_ net:net6611 net:net8429 net:u_estimate.g_lane\[1\].u_lane.corr_reg\[16\] ...
     comment: capacity:4 usage:5 congestion:1
     bbox = (1224.0000, 1677.6000) - (1231.2000, 1684.8000) on Layer -

The route guides show what fills that edge. The weight table's west edge stood at
x = 1225.12 um, 1.12 um inside the gcell column that starts at 1224.0. Above the table's
corner that column keeps two or three tracks on Metal2 and Metal4 beside the macro, and
the router ran the estimator's nets north through it (``corr_reg[16]`` on Metal2 from
y = 1649 to 1829). The edge into the column at the corner then carried one net too many.
The congestion map shows no crowding of cells there, so neither placement density nor a
soft blockage would remove that demand.

We tried the following, each judged at global route:

=============================================================  ==========  ==================
Change                                                         Overflow    Kept
=============================================================  ==========  ==================
None (committed scripts on this RTL)                           1 edge      --
Region adjustment 1.0 on Metal2 and Metal4 of that column      1 edge      no, no effect
Region adjustment 0.99 on Metal2 to Metal5 round the corner    69 edges    no, the nets stay
                                                                           in the column
Weight table's west edge on the gcell grid (x = 1224.0 um)     0 edges     yes
=============================================================  ==========  ==================

``flow/floorplan.tcl`` now moves the weight table's west edge down to the next line of the
7.2 um gcell grid. The column is then wholly under the macro, and the nets go one column
further west, where every track is free. The incremental route after repair also stays
free of overflow, and the detailed route has no marker.

Hold in shift mode
~~~~~~~~~~~~~~~~~~

In shift mode every domain is clocked from ``clk_core`` through its scan clock mux, so
capture between domains and the paths along the chains need hold repair of their own.
``flow/route.tcl`` now loads the shift constraints beside func (a mode with its own slow and
fast scenes), and every repair on global routes and on extracted wires sees both. Setup in
func is kept by the repair, which does not take setup slack for hold.

On global routes before repair, shift hold failed at 6,038 endpoints (-3.14 ns, TNS
-5,164 ns at the slow corner). After repair 44 endpoints remain. They are the D pins of the
link capture registers, and the scan-in pins of the two capture registers that begin the
chains of each link, all fed straight from the link data and frame pads. The shift
constraints let the tester change these inputs at the ``clk_core`` edge, while the capture
registers are clocked 3.3 ns later through the ``clk_core`` tree and the link mux. That much
delay on the pad nets would cost the func link window its setup margin. The repairs on
estimated wires see the pad nets about 1.8 ns short, because the bond pad's load appears
only once the wires are extracted, and a first try padded them by 2.5 ns and missed func
setup by 1.43 ns after routing. The pad nets are therefore kept out of the repairs until
the wires are extracted (``set_dont_touch`` in the tree and route scripts), and the repair on
extracted wires leaves them as they are.

The recovery miss from ``rst_n`` in shift mode is gone: the setup repair with both modes
loaded buffers the reset net, and recovery now meets by 2.16 ns at the slow corner.

Link capture registers
~~~~~~~~~~~~~~~~~~~~~~

The nine capture registers of each link hung on a delay cell and two buffers straight from
the link's clock mux, so that their clock arrived with the data of the neighbouring pads.
That put them 0.60 to 0.94 ns ahead of the mean arrival of their domain, and sign-off holds
registers on port paths within 0.5 ns of it, because the port budgets count from that mean.
``flow/cts.tcl`` now leaves them on their domain's balanced tree. The link window still
holds, with the pad nets free of hold padding:

===============================  ==========  ==========
Link inputs, func (ns)           First       Second
===============================  ==========  ==========
Port skew, ``lnk_a_clk``, slow   0.753       0.107
Port skew, ``lnk_b_clk``, slow   0.481       0.060
Port skew, ``lnk_c_clk``, slow   0.638       0.057
Port skew, ``lnk_d_clk``, slow   0.936       0.054
Worst link input setup, slow     --          +1.419
Worst link input hold, slow      --          +0.250
===============================  ==========  ==========

Monitor supply nets
~~~~~~~~~~~~~~~~~~~

The database that sign-off reads is written by ``flow/gds.tcl``. AVDD and AVSS were already
special supply nets there, but the pad pin of ``sg13g2_IOPadAnalog`` is a signal pin in the
kit's LEF, so the netlist that sign-off writes joined the two nets to the pads, and the
simulator's model of the pad became ``assign pad = pad``. The script now marks the pad pin
as a supply pin, POWER on the AVDD pad and GROUND on the AVSS pad. A master cannot hold both
kinds, so the AVSS pad takes a copy of the pad's LEF view in a library of its own, written
beside the database at run time. The written netlist then has ``u_pad_avdd ()`` and
``u_pad_avss ()``, and power, IR drop and the final netlist's gate-level simulation all run.

In the signed-off database the AVSS pad still had the POWER pin, which ``grid:pins`` failed
(see below). The copy for the AVSS pad came after the run.

The project's ``analog-supply`` check now counts the pad's own bond pad
(``IO_BOND_u_pad_avdd``, ``IO_BOND_u_pad_avss``) as part of its pad:

.. code-block:: text

   analog_supply: AVDD 1.14 ohm 1.71 mV, AVSS 1.14 ohm 1.71 mV, limit 12.0 mV, 0 faults, PASS
   analog-supply-bad: the check failed on the bad input, as it must

Fill
~~~~

The fill of the second round (Metal3 to Metal5 filled a second time with 1.6 um boxes, and
Metal2 to Metal4 filled whole between the wires, in slotted pieces) passes the kit's density
deck (``run_drc.py --density_only``) on this layout. Sign-off then found 19 ``M2Fil.c``
markers (Metal2 fill 0.26 to 0.39 um from Metal2, against 0.42 um) at the monitor's signal
pins. The monitor is an empty cell in the GDS, so the fill script took its outline from an
empty box, and its 25 um keep-out stood at the cell's origin. ``flow/fill.py`` now takes the
monitor's size from its LEF. The refilled GDS passes the density deck again.

======================  ==========  ==========  ==========
Density (global)        First       Second      Refilled
======================  ==========  ==========  ==========
Activ                   38.0%       37.72%      37.16%
GatPoly                 15.8%       16.34%      15.86%
Metal1                  36.9%       36.45%      35.87%
Metal2                  30.3%       37.11%      36.54%
Metal3                  44.4%       53.79%      53.21%
Metal4                  44.9%       55.83%      55.24%
Metal5                  43.8%       53.31%      52.72%
TopMetal1               44.7%       44.71%      44.38%
TopMetal2               39.4%       39.39%      39.06%
======================  ==========  ==========  ==========

The keep-out round the monitor costs each layer about half a point. Metal1 keeps 0.87
points above its floor.

Sign-off results
----------------

The run took 24 minutes with ``-j 4``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL chervil_ctp (not signed off): 26 passed; failed: grid, drc, slack;
   not applicable: frozen, rebuilt, levels, faults, record

========================================  ==========  ==========
Figure                                    First       Second
========================================  ==========  ==========
Cells after synthesis                     49,741      41,745
Func setup, slow (ns)                     +0.353      +0.508
Func setup, typical (ns)                  +1.480      +1.507
Func setup, fast (ns)                     +1.544      +1.575
Func hold, slow (ns)                      +0.268      +0.250
Func hold, typical (ns)                   +0.158      +0.165
Func hold, fast (ns)                      +0.079      +0.089
Shift setup, slow (ns)                    -1.538      -0.722
Shift hold, slow (ns)                     -3.337      -3.118
Shift hold, typical (ns)                  -2.115      -1.956
Shift hold, fast (ns)                     -1.454      -1.307
Shift hold endpoints that miss, slow      7,338       44
Shift recovery from ``rst_n``, slow (ns)  -0.503      +2.162
Link port skew, slow, worst (ns)          0.936       0.107
DRC markers                               28          19
Router markers                            0           0
Power (mW)                                --          60.19
Checks failed                             13          3
========================================  ==========  ==========

Failing items and what lies behind them:

- ``slack:hold/shift/*``: the 44 link capture endpoints above, -3.118, -1.956 and -1.307 ns
  at the slow, typical and fast corners. They cannot be padded without breaking the func
  link window. Either the shift constraints give the tester's input timing for the link
  ports (inputs change some time after the ``clk_core`` edge), or the link capture
  registers get a shorter clock path in scan mode.
- ``slack:output_setup/shift/slow_1p08V_125C``: ``out_clk`` at -0.722 ns and ``spi_miso`` at
  -0.605 ns. Both launch on the falling edge of ``clk_core`` in shift mode (``out_clk`` is the
  inverted system tree, ``u_spi.miso_reg`` a falling-edge flop), so they get half of the
  40 ns tester cycle, less the 10 ns strobe budget and 1.2 ns of uncertainty, that is
  8.8 ns. In that time the clock passes the ``clk_core`` tree, the domain's mux and the
  domain's own tree (4.7 to 4.9 ns), and the 16 mA output pad drives the board's 10 pF
  (4.6 to 4.9 ns). Neither port is a scan output. A fix needs either a strobe for these two
  ports in the shift constraints that follows their launch edge, or a stronger output pad.
- ``grid:pins``: ``u_pad_avss/pad`` was a POWER pin on AVSS, a GROUND net. Mended by the
  separate library for the AVSS pad (recheck below).
- ``drc:rule/M2Fil.c``: 19 markers at the monitor's pins. Mended in the fill script
  (recheck below).

Everything that failed in the first sign-off for the layout passes now: routing, clocks,
power, ir and gatesim. Bench, coverage, mutants, structure and crossings pass with the
testbench and the crossing list as they stand.

Recheck
-------

After the run the GDS was filled again with the monitor's keep-out in place, and the
database was written again with the AVSS pad's own library. The same stream, seal ring and
route were used. ``signoff run signoff/chervil_ctp.toml -D build=build/flow4 --only
grid,drc,lvs`` on them gave:

============  ==========================================================
Check         Result
============  ==========================================================
grid          PASS, 15 of 15 (``pins`` passes)
drc           PASS, 3 of 3, no ``M2Fil.c`` marker
lvs           PASS, 22 of 22
============  ==========================================================

With these two repairs, the only items left open are the shift timing misses above.

Not checked
-----------

- The kit's extra DRC rules (``[decks] extra_rules = false``), among them the fill shapes'
  own width and spacing rules.
- The monitor has no layout. Its pins stand in for it in DRC and LVS.
- Power, IR drop and gate-level simulation were not rerun on the database with the AVSS
  pad's own library.
