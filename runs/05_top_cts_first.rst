First top clock tree and repair
===============================

The top was rebuilt from synthesis against the partition views of the
previous record and taken through placement, the clock tree and the repair
in ``POST_CTS_TCL``. It closed every loop that the plan names, but the
repair spent most of its time on the scan enable, and the tree left the
ungated registers late at FF, which cost hold buffers on the input ports and
setup on the execute inputs.

.. code-block:: text

   detailed place report_wns   wns max -43.28
   [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
   [INFO CTS-0027] Generating H-Tree topology for net clk_regs.
   [INFO CTS-0028]  Total number of sinks: 856.
      0* | ... | -245.586 | -128234.3 | -11448.3 | 151 | u_ring.u_status_sync.q\[13\]$_DFF_P_/SE
   Took 848 seconds: repair_timing ... -setup
   [INFO RSZ-0046] Found 4780 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1380 hold buffers.
   wns max -23.10
   worst slack min 13.58

Read again with the report script (``make report LEVEL=ifu``), the worst
path of each named loop is met at SS:

=========================================================  ==========
Path                                                       Slack
=========================================================  ==========
Redirect loop, ``pred_target`` to ``lookup_block``         +124.6 ps
``ic_req_ready`` to the lookup pins                        +10.0 ps
Bundle-end loop in ``u_boundary``                          +81.5 ps
``iss_stall`` to the aligner, boundary and router gates    +163.6 ps
Issue outputs                                              +270.9 ps
=========================================================  ==========

The misses are elsewhere. 17 endpoints fail from ``ex_redirect_valid``
(worst -34.4 ps at ``u_fetch.redirect_loop_count_q[6]``), eight from
``ic_rsp_data`` into ``u_queue`` (-10.8 ps) and one at the read enable of
the fourth loop-buffer macro (-7.9 ps).

Scan enable
-----------

The flow's own mode leaves ``scan_en`` free and timed like the scan ports, at
40% of the 1,176 ps clock. Its tree reaches all 5,708 SE pins, so every
register was a setup endpoint of one input, and the repair spent 14 minutes
there. In function the pin is held at 0 and shift runs at 100 MHz, so the
flow mode now bounds paths from ``scan_en`` and ``test_mode`` at eight clk
cycles (both SDCs, flow mode only).

Where the tree puts the registers
---------------------------------

The tree builder takes the 15 clock gates and the partition's clock pin as
macro sinks, builds them one H-tree, and hangs the 856 ungated registers on
a tree of their own behind five BUFx24 delay buffers, which match the
partition's insertion delay. The gated registers sit behind their gate's own
tree. The two branches do not scale alike between the corners:

===============================================  =========  =========
Clock pin                                        SS         FF
===============================================  =========  =========
Reference register (mean, ``g_slot[5]`` gate)    356 ps     177 ps
``redirect_loop_count_q[6]`` (ungated)           342 ps     255 ps
``u_predictor/clk``                              166 ps     (n/a)
===============================================  =========  =========

So at FF the ungated registers are clocked about 80 ps after the mean arrival
that the input budgets count from, and the inputs with a minimum delay of 0
need that much hold delay. The repair put ten buffers on
``ex_redirect_loop_count[6]`` alone, and one BUFx2 of the hold repair drives
31 loads of ``ex_redirect_valid`` with a 220 ps slew, which costs 148 ps at
SS. The next run repairs setup once more after hold, so that such buffers
are sized. The skew between the branches itself is left open.

======================================  =======================
Figure                                  This run
======================================  =======================
WNS at SS (report)                      -34.4 ps
TNS at SS (report)                      -0.45 ns
Hold WNS at FF                          +14.6 ps
Hold buffers                            1,380
Synthesis cells                         35,576
Standard cells after repair             46,910
SLVT share                              8.0%
Flat utilization                        51.5%
clk insertion at SS, registers          mean 348 ps, max 411 ps
Setup skew (``report_clock_skew``)      342 ps, clock gate to register
======================================  =======================

Flat utilization counts the partition's cells and both levels' macros over
the top's core. It was 45.5% after placement, and the repair and hold buffers
added about six points. The partition's figures are estimates, because its
register files have a typical view only.
