Partition clock tree and repair: where the register files hang
==============================================================

The tree stage now runs with ``SKIP_CTS_REPAIR_TIMING = 1``. Its
``POST_CTS_TCL`` reads the SDC again with ``::clock_tree_built`` set, so that
the port budgets count from the built tree, and then repairs setup and hold at
both corners and legalizes. Clock wires are estimated on M5. The register
files' clock pins are taken off before the tree is built, because the tree
builder would give them a macro tree of their own. Four runs decided how they
go back on.

First, each pin went straight onto the nearest leaf net. The partition's
outputs then missed by 75 ps, and hold repair gave up with 966 buffers.

.. code-block:: text

   clkbuf_leaf_5_g_btb[0].u_sram.clk/Y (BUFx24_ASAP7_75t_L)  10  67.9 fF  183.2
   g_btb[0].u_sram.u_macro/rclk                       slew 131.2   239.4
   stack[115]$_DFFE_PP_/CLK (reference pin)                         184.9
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 966 hold buffers.

All eight pins landed on one leaf, whose wire ran along the macro row, so the
macros were clocked 55 ps after the registers' mean. Their outputs lost that
against the 520 ps budget, and their inputs (with a hold budget of 0 at the
mean) needed the same 55 ps of hold buffers.

Second, each macro got a buffer of its own beside its pins, fed from the net
above the nearest leaf. The wire up the pin edge still cost 80 ps, and the
macros came 44 ps late (WNS -65 ps, hold -12 ps, 704 hold buffers).

Third, the buffers were fed from two levels above the leaf. Where a leaf hung
directly below the first tree buffer, that put a BUFx24 input on the clock
gate's own output. The gate's slew rose to 172 ps, the whole tree moved 85 ps
later than the gate's clock pin, and ``lookup_en`` missed the gate's enable by
98 ps.

Fourth, the feed stops below the root net. The macros are clocked with the
registers, hold closes with 453 buffers, and one endpoint is left.

.. code-block:: text

   [INFO RSZ-0032] Inserted 453 hold buffers.
   worst slack max -22.83
   worst slack min 6.47
   Endpoint: u_clock_gate.u_gate (clock gating check)  lookup_en 800 ps + OR4x1 + OR4x1

=====================  ========  ========  ========  ========
Run                    Leaf      +1 level  +2 levels Final
=====================  ========  ========  ========  ========
WNS at SS              -75 ps    -65 ps    -96 ps    -23 ps
Hold WNS               -31 ps    -12 ps    +12 ps    +6 ps
Hold buffers           966       704       395       453
Standard cells         (n/a)     5,879     5,564     5,613
SLVT share             (n/a)     24.4%     22.6%     20.9%
=====================  ========  ========  ========  ========

The last miss is in the RTL. The predictor's clock gate opens for a lookup,
so the late ``lookup_en`` (800 ps at the pin) passes two OR4 gates to an
enable that is clocked at the root, 160 ps before the registers' mean. Putting
the registered terms (update pending, reset, BIST) into one register and
ORing ``lookup_en`` in last, with a single OR2, saves about 60 ps there. The
figures rest on the register files' typical-only view and are estimates.
