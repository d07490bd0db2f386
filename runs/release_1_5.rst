Release 1.5
===========

Release 1.5 closes the same die for a 160 MHz grade of ``clk_core`` and signs the one layout
off at both grades, 137.5 MHz (``signoff/chervil_ctp.toml``) and 160 MHz
(``signoff/chervil_ctp_160.toml``). The RTL gains the core reset region stages; the flow gains
the synthesis of the grade's constraints in one file, the SRAM clock buffers at their taps, the
placement gate and the route floor. The trials that chose these are in
``runs/release_1_5_trials.rst``, and release 1.4's layout at 160 MHz in
``runs/grade_160_baseline.rst``.

Runs
----

- Closing run ``release_1_5``: ``make BUILD=build/final17 signoff SIGNOFF_OPTIONS=--record``
  from an empty build folder (a link into a cache folder) in a clean clone of commit bfb8335.
  The layout took 6 minutes to the routed DEF and 19 more for the fill and GDS. The two
  configurations then ran side by side, each with the kit's extra DRC rules:

  - 137.5 MHz: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not applicable;
    drc 6,165 s).
  - 160 MHz: SIGNOFF PASS, 30 passed (the same four not applicable; drc 5,909 s).

  ``--record`` wrote both grades' 17 figures to ``runs/signoff.csv``. The bench's twelve runs
  took 124 s and 130 s in sign-off's figures, beside each other and the decks.
- The project's checks after it: scan trace and shift (7,338 flops, 0 mismatches), four-state
  (22 outputs, none unknown), monitor skew 0.409 ns slow and 0.140 ns fast (160 MHz
  constraints), analog supply 1.82 and 1.81 mV, utilization 54.7%, ``bench-bound`` and the new
  ``reset-depth``; every failing case was rejected. ``make signoff`` ended with exit 0 after
  163 minutes.
- Hand-off: ``make BUILD=build/final17 handoff`` wrote 17 views, both grades' timing and
  constraint views among them. ``make -k handoff-check handoff-check-bad monitor-views
  monitor-views-bad``: ports 0 mismatches; constraints within 0.000001 ns at both grades;
  monitor views 0 mismatches; every failing case rejected but one (below); timing **failed**
  at both grades on 2 of 101 figures, the rising maximum arc from
  ``clk_sys`` to ``out_data[6]`` at slow (8.1526 ns in sign-off against 8.1421 ns in the view,
  -10.5 ps) and typical (-11.3 ps), against the check's 10 ps tolerance. Every other figure is
  within 5.7 ps. The cause is not found: the view's load axis explains 2 ps of it (the routed
  layout timed at 7, 10 and 12 pF on that port is linear within 2 ps) and its slew axis under
  1 ps (0.24 to 0.48 ns at ``clk_sys``, linear within 0.3 ps). Release 1.4's worst was 9.2 ps.
  The check stays as it is and the miss is listed in the README.
  The constraints check's failing case at 137.5 MHz, the func SDC view with ``clk_core`` cut
  by 0.2 ns, **passed**: the check compares the worst setup and hold slack of each mode and
  corner, and at 137.5 MHz the worst func setup path is a link input (``lnk_a_data[1]``,
  +0.887 ns), while ``clk_core``'s paths keep about 1.5 ns, so the cut moves no compared
  figure. In release 1.4 ``clk_core`` set the worst slack and the case failed. At 160 MHz the
  same case fails (0.200 ns). Listed in the README as a weakness of the check.
- Release runs: ``signoff run signoff/NAME.toml -D build=build/final17 --release --out
  build/final17/signoff/release_NAME`` for each configuration, side by side: SIGNOFF PASS,
  31 passed (record 19 of 19), at 137.5 MHz and at 160 MHz, frozen, rebuilt and levels not
  applicable, without the extra DRC rules as the command does at this size. Their bench
  figures were 123 s and 139 s.
- Fill (T-2): ``python3 flow/fill_timing.py build/final17 --grade 160``; see below.
- CI dry runs of ``.ci/run`` from clean clones, empty ``HOME`` and a plain ``PATH``, at low
  priority: bfb8335 beside the closing run, EXIT=0 in 1,794 s; 209c45c (documents after it)
  beside the release runs, EXIT=0 in 2,185 s.

Release 1.5 against release 1.4
-------------------------------

Sign-off's figures of release 1.4's closing run (``release_1_4``, ``build/final16``) and
release 1.5's, written by ``python3 flow/compare_releases.py``. At 137.5 MHz:

.. code-block:: text

   ==================================  ===========  ===========
   figure                              release 1.4  release 1.5
   ==================================  ===========  ===========
   setup, func, slow (ns)              0.555        0.887
   setup, func, typical (ns)           1.103        1.164
   setup, func, fast (ns)              1.293        1.338
   hold, func, slow (ns)               0.197        0.237
   hold, func, typical (ns)            0.139        0.160
   hold, func, fast (ns)               0.079        0.076
   setup, shift, slow (ns)             2.846        3.104
   setup, shift, typical (ns)          5.218        5.367
   setup, shift, fast (ns)             6.394        6.308
   hold, shift, slow (ns)              0.197        0.237
   hold, shift, typical (ns)           0.139        0.160
   hold, shift, fast (ns)              0.079        0.076
   clock arrival clk_core, slow (ns)   3.046        2.716
   clock arrival clk_core, fast (ns)   1.277        1.160
   clock arrival clk_sys, slow (ns)    2.543        2.353
   clock arrival lnk_a_clk, slow (ns)  2.106        1.892
   clock arrival lnk_b_clk, slow (ns)  1.657        1.843
   clock arrival lnk_c_clk, slow (ns)  2.130        1.990
   clock arrival lnk_d_clk, slow (ns)  2.067        2.296
   clock arrival spi_sclk, slow (ns)   2.194        2.227
   clock skew, worst (ns)              0.999        0.709
   port skew, worst (ns)               0.512        0.343
   power, total (mW)                   50.24        50.94
   power, clock network (mW)           7.03         7.65
   power, registers (mW)               8.57         8.65
   power, combinational (mW)           1.17         1.17
   power, macros (mW)                  3.93         3.93
   power, pads (mW)                    29.54        29.55
   workload energy (nJ)                44,379.2     45,003.6
   IR drop (%)                         0.152        0.195
   IR drop (mV)                        1.83         2.34
   cells at synthesis                  40,493       41,075
   logic cells                         38,872       39,708
   placed cells                        52,137       51,744
   registers                           7,328        7,338
   cell area (um2)                     880,331      880,971
   utilization (%)                     54.6         54.7
   wire length (um)                    3,062,540    3,030,865
   vias                                399,166      402,157
   hit rate (Mhits/s)                  99.88        99.88
   dropped hits                        0            0
   forced closes                       0            0
   latency, closing to write (cycles)  13           13
   lines covered (%)                   99.75        99.75
   branches covered (%)                98.28        98.29
   mutants caught (%)                  96.7         93.3
   control mutants caught (%)          85.0         85.0
   ==================================  ===========  ===========

At 160 MHz, release 1.4's layout was timed and measured by ``--only timing`` and ``--only
power,ir`` runs under the 160 MHz configuration (the rest was not run at that grade):

.. code-block:: text

   ==================================  ===========  ===========
   figure                              release 1.4  release 1.5
   ==================================  ===========  ===========
   setup, func, slow (ns)              -0.437       0.483
   setup, func, typical (ns)           1.103        1.164
   setup, func, fast (ns)              1.293        1.338
   hold, func, slow (ns)               0.197        0.237
   hold, func, typical (ns)            0.139        0.160
   hold, func, fast (ns)               0.079        0.076
   setup, shift, slow (ns)             2.846        3.104
   setup, shift, typical (ns)          5.008        4.873
   setup, shift, fast (ns)             5.394        5.308
   hold, shift, slow (ns)              0.197        0.237
   hold, shift, typical (ns)           0.139        0.160
   hold, shift, fast (ns)              0.079        0.076
   clock arrival clk_core, slow (ns)   3.046        2.716
   clock arrival clk_core, fast (ns)   1.277        1.160
   clock arrival clk_sys, slow (ns)    2.543        2.353
   clock arrival lnk_a_clk, slow (ns)  2.106        1.892
   clock arrival lnk_b_clk, slow (ns)  1.657        1.843
   clock arrival lnk_c_clk, slow (ns)  2.130        1.990
   clock arrival lnk_d_clk, slow (ns)  2.067        2.296
   clock arrival spi_sclk, slow (ns)   2.194        2.227
   clock skew, worst (ns)              0.999        0.709
   port skew, worst (ns)               0.512        0.343
   power, total (mW)                   51.62        52.40
   power, clock network (mW)           7.76         8.44
   power, registers (mW)               9.25         9.34
   power, combinational (mW)           1.18         1.18
   power, macros (mW)                  3.89         3.88
   power, pads (mW)                    29.54        29.55
   workload energy (nJ)                45,599.0     46,295.5
   IR drop (%)                         0.162        0.215
   IR drop (mV)                        1.94         2.58
   cells at synthesis                  --           41,075
   logic cells                         --           39,708
   placed cells                        --           51,744
   registers                           --           7,338
   cell area (um2)                     --           880,971
   utilization (%)                     --           54.7
   wire length (um)                    --           3,030,865
   vias                                --           402,157
   hit rate (Mhits/s)                  --           99.90
   dropped hits                        --           0
   forced closes                       --           0
   latency, closing to write (cycles)  --           13
   lines covered (%)                   --           99.75
   branches covered (%)                --           98.29
   mutants caught (%)                  --           93.3
   control mutants caught (%)          --           85.0
   ==================================  ===========  ===========

Recovery and removal at slow, func: at 137.5 MHz +0.790 and +0.659 ns in release 1.4 against
+1.952 and +0.623 ns now; at 160 MHz -0.202 and +0.659 ns against +0.960 and +0.623 ns. Every
mode and corner meets them at both grades.

Clocks and the reset tree
-------------------------

``clk_core`` over its registers (``flow/clock_report.tcl``, routed layout on sign-off's
parasitics): skew 0.391 ns at slow and 0.132 ns at fast, against 0.753 and 0.194 ns in release
1.4 (flow figures) and release 1.2's target of 0.443 ns. Sign-off's own worst clock skew, over
every clock pin including the SRAMs' leads, fell from 0.999 to 0.709 ns, and its mean
``clk_core`` insertion at slow from 3.046 to 2.716 ns. The ``clk_core`` SRAM clock pins keep their lead
(DR-14): 0.990 to 1.245 ns at slow in the flow's clock report.

The SRAM paths at 160 MHz, the least slack of each macro in each direction (the flow's timer
with sign-off's parasitics on build ``sram_buffers``, whose routed DEF equals ``final17``'s
byte for byte; setup at slow, hold at fast, in ns):

=================================  ==========  ==========  ==========  ==========
macro                              into,       into,       out of,     out of,
                                   setup       hold        setup       hold
=================================  ==========  ==========  ==========  ==========
``u_estimate.u_walk_table``        +2.401      +0.359      +0.649      +1.346
``u_estimate.u_weight_table``      +2.035      +0.166      +0.858      +1.311
``u_fifo_a.u_ram``                 +2.020      +0.250      +1.145      +1.357
``u_fifo_b.u_ram``                 +2.539      +0.334      +1.241      +1.297
``u_fifo_c.u_ram``                 +2.481      +0.250      +1.225      +1.314
``u_fifo_d.u_ram``                 +1.408      +0.790      +0.982      +1.383
``u_merge.u_skew_table``           +2.089      +0.356      +0.849      +1.315
``u_out_fifo.u_out_fifo_hi``       +1.681      +0.220      +3.485      +1.523
``u_out_fifo.u_out_fifo_lo``       +1.683      +0.189      +3.399      +1.530
=================================  ==========  ==========  ==========  ==========

The longest core reset path, at slow and 160 MHz:

==============  =====================================  ==========  ===============
release         from                                   levels      delay, slack
==============  =====================================  ==========  ===============
1.4             ``u_rst_core_pipe.stage2_reg``         mux and 32  5.52 ns, -0.202
                                                       buffers
1.5             ``u_rst_core_regs_regs.stage_reg``     mux and 21  4.37 ns, +0.960
                to ``u_regs.u_temp_ref.value_reg[9]``  buffers
==============  =====================================  ==========  ===============

The register file's stage drives 861 reset pins, the largest region, through a repair tree of
small buffers; it meets with 0.96 ns at 160 MHz. ``make reset-depth`` shows every register of
each core reset at depth one on the synthesized netlist.

Power at 160 MHz
----------------

Sign-off's power on the locked workload: 52.40 mW in all, 29.55 mW in the pads, so 22.85 mW
in the core against the grade's target of 24.1 mW (release 1.3's 20.67 mW scaled by
frequency). By group: clock network 8.44, registers 9.34, combinational 1.18, macros
3.88 mW. At 137.5 MHz the core takes 21.39 mW (20.69 mW in release 1.4), of which the clock
network's 7.65 mW (7.03 mW): the moved SRAM clock buffers drive long wires from their taps.
Static IR drop is 0.215% (2.58 mV) at 160 MHz and 0.195% at 137.5 MHz, against 3%.

Fill
----

With the metal fill read in as grounded metal, the bound on what it costs, at 160 MHz
(``python3 flow/fill_timing.py build/final17 --grade 160``):

.. code-block:: text

   mode   corner           check   sign-off   no fill      fill    change
   ----------------------------------------------------------------------
   func   slow_1p08V_125C  setup     +0.483    +0.483    +0.138    -0.345
   func   slow_1p08V_125C  hold      +0.237    +0.237    +0.217    -0.020
   func   typ_1p20V_25C    setup     +1.164    +1.164    +1.239    +0.075
   func   typ_1p20V_25C    hold      +0.160    +0.160    +0.144    -0.015
   func   fast_1p32V_m40C  setup     +1.338    +1.338    +1.381    +0.042
   func   fast_1p32V_m40C  hold      +0.076    +0.075    +0.081    +0.005
   shift  slow_1p08V_125C  setup     +3.104    +3.104    +2.741    -0.363
   shift  slow_1p08V_125C  hold      +0.237    +0.237    +0.174    -0.063
   shift  typ_1p20V_25C    setup     +4.873    +4.873    +4.697    -0.176
   shift  typ_1p20V_25C    hold      +0.160    +0.160    +0.131    -0.029
   shift  fast_1p32V_m40C  setup     +5.308    +5.308    +5.205    -0.102
   shift  fast_1p32V_m40C  hold      +0.076    +0.075    +0.081    +0.005

Every slack stays positive. Floating fill, the real case, was not measured.

Mutants
-------

Both grades' mutants checks caught 28 of 30 and 17 of 20. Against release 1.4's draw one more
survives, mutant 27, which the core reset's new region stages bring into the draw
(``u_rst_core_pipe_estimate.stage_reg`` stuck at 1). The locked bench does not catch it; the
test that would is listed with it in ``signoff/pending``. Survivors 25, 98, 103 and 105 stay,
with their reasons there.
