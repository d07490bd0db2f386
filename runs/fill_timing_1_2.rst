Metal fill in the timing of release 1.2
=======================================

Sign-off extracts the routed layout, which holds no metal fill. The fill is drawn into the
GDS only, by ``flow/fill.py``, on Metal1 to Metal5 and on TopMetal1 and TopMetal2. We
measured the worst setup and hold of both modes at the three corners with that fill in the
extraction, on release 1.2's closing build (``build/final13``).

Method
------

``flow/fill_timing.py`` reads the metal fill of ``gds/filled.gds`` (datatype 22 on the seven
routing layers, drawn in the top cell) and runs ``flow/fill_timing.tcl`` in OpenROAD:

- Extraction reads ``gds/chervil_ctp.odb``, the database that sign-off reads, sets sign-off's
  cut resistances and extracts with the kit's OpenRCX rules (``rcx_patterns.rules``) at
  their defaults, as sign-off does. The filled copy first takes every fill box as a special
  wire of one extra net, ``fill_ground``, marked as ground.
- The corner SPEFs are the nominal SPEF with its capacitance unit scaled by 1.12 (slow),
  1 (typ) and 0.88 (fast), the same spread as sign-off's corner files.
- Timing reads each corner's libraries (``flow/handoff/corners.tcl``), the database and the
  SPEF, then ``/opt/signoff/sdc.tcl``, ``set ::clock_tree_built 1`` and the mode's SDC. Every
  clock with a source is propagated, the analysis is on-chip variation, recovery, removal and
  clock gating checks are on, and the SPEF is read again after the SDC's loads.

Without fill the three SPEFs equal sign-off's line for line, apart from the date, and the
twelve worst slacks equal sign-off's (table below), so the sessions match sign-off.

OpenRCX extracts a special net only as a neighbour held at ground, so the fill cannot float
here. Grounded fill is the upper bound of the load that the fill adds. For every net, with
the other conductors held at ground, the capacitance with floating fill lies between the
figure without fill and the figure with grounded fill, since fixing the fill's potential at
zero can only add stored energy and floating metal in place of dielectric can only remove
it. The slack of a path is not monotone in its nets' load (launch and capture trees both
slow down), so the floating case is bracketed per net, not per slack. No estimate of the
floating fill itself was made.

Results
-------

Worst slack in ns, as ``report_worst_slack`` gives it over every path group:

======  =======  ======  ========  ========  ========  ========
Mode    Corner   Check   Sign-off  No fill   Fill      Change
======  =======  ======  ========  ========  ========  ========
func    slow     setup   +0.851    +0.851    +0.469    -0.381
func    slow     hold    +0.256    +0.256    -0.060    -0.317
func    typ      setup   +1.512    +1.512    +1.587    +0.076
func    typ      hold    +0.164    +0.164    +0.155    -0.010
func    fast     setup   +1.569    +1.569    +1.629    +0.060
func    fast     hold    +0.087    +0.087    +0.088    +0.001
shift   slow     setup   +4.979    +4.979    +4.569    -0.410
shift   slow     hold    +0.287    +0.287    +0.269    -0.018
shift   typ      setup   +5.929    +5.929    +5.684    -0.245
shift   typ      hold    +0.164    +0.164    +0.160    -0.004
shift   fast     setup   +6.362    +6.362    +6.220    -0.141
shift   fast     hold    +0.087    +0.087    +0.088    +0.001
======  =======  ======  ========  ========  ========  ========

With grounded fill, func hold at the slow corner fails by 60 ps. The failing endpoints are
the capture registers of link D, whose data comes from the pads with a fixed input delay
while their clock comes through the whole tree:

.. code-block:: text

   endpoint                                          no fill    fill     change
   u_link_rx_d.data_capture_reg[4]$_DFF_PN0_/D       +0.2563   -0.0496   -0.3059
   u_link_rx_d.frame_capture_reg$_DFF_PN0_/D         +0.2596   -0.0499   -0.3095
   u_link_rx_d.data_capture_reg[7]$_DFF_PN0_/D       +0.2606   -0.0506   -0.3112

The clock trees carry the largest increase. At the slow corner the ``clk_core`` arrival at
``u_rst_core_pipe.stage1_reg`` moves from 4.682 to 5.034 ns, and a port path sees all of
the capture side's extra latency and none of it at launch. The same shift improves setup
of the link inputs, which is why func setup at typ and fast improves by 60 to 76 ps. The
worst func setup at slow moves from the estimator's divider
(``u_estimate.g_divide[3].u_divide.quotient_out[0]``, +0.851 to +0.555 ns) to
``u_merge.pop_channel[1]`` (+0.859 to +0.469 ns). In shift mode the worst setup stays at the
scan enable of the estimator's clock gates and the monitor's ``ack``.

Net capacitance at typ, over the 52,878 extracted nets:

- in total 405.7 pF without fill and 489.8 pF with fill (+20.7%)
- the ratio of fill to no fill is 1.044 at the 10th percentile, 1.160 at the median, 1.356
  at the 90th percentile and 2.176 at most

==========================  ========  ========  ========
Net                         No fill   Fill      Change
==========================  ========  ========  ========
``_00558_`` (clk_core pad)  20.19 fF  31.69 fF  +57.0%
``clknet_0__00558_``        24.93 fF  39.46 fF  +58.3%
``clknet_6_0_0__00558_``    51.82 fF  67.09 fF  +29.5%
``clknet_10_4_0__00558_``   0.58 fF   0.66 fF   +14.1%
``net6``                    141.9 fF  226.4 fF  +59.6%
``net9770``                 169.5 fF  242.0 fF  +42.8%
==========================  ========  ========  ========

The fill adds 689,316 boxes (Metal1 106,786, Metal2 142,361, Metal3 141,514, Metal4 134,223,
Metal5 144,128, TopMetal1 9,905, TopMetal2 10,399). The whole die was extracted with them, so
no part had to be cut out.

Run time
--------

On one thread a session, four sessions at a time, the whole run took 264 s:

=============================  ==========  ===========
Step                           Time        Peak memory
=============================  ==========  ===========
Reading the fill from the GDS  about 8 s   0.3 GB
Extraction without fill        28 s        0.8 GB
Extraction with fill           142 s       1.2 GB
Timing, each of 12 sessions    33 to 41 s  0.6 GB
=============================  ==========  ===========

The fill nearly triples the extracted wires (397,841 to 1,087,157) and makes the extraction
five times slower, which is still small beside sign-off.

To rerun it on another build folder:

.. code-block:: shell

   python3 flow/fill_timing.py build/final13

The results go to ``/var/cache/chervil/fill_timing/<build folder name>/`` (``--out`` moves
them), with ``summary.txt`` holding the tables above, and a folder per variant, mode and
corner with the log, the endpoint lists and the worst paths.

Not covered
-----------

- Floating fill was not extracted. Its effect lies between the two columns per net, as
  shown above. The hold miss at slow is therefore a bound and not a measured failure.
- The device fill (Activ and GatPoly) is not in the extraction rules and was left out.
- Coupling between signal nets is lumped to ground in both runs, as in sign-off, and no
  crosstalk analysis was run.
- The ranges of endpoint changes in ``summary.txt`` compare each report's 200 worst
  endpoints of each path group, so an endpoint that sits in different groups in the two
  runs can show a large change (one of +88 ns in func fast setup). The worst slacks in the
  table are not affected.
