Redirect-loop split moved by 10 ps
==================================

Run 09 left the partition 4.2 ps short on its outputs (register-file read to
``pred_target``, budget 520 ps at the pins) and 1.6 ps short on its input half
(``lookup_block`` to a gshare address pin, budget 800 ps). Both are halves of
the redirect loop, whose top half had +125.2 ps at SS after the clock tree in
run 07, and ``ic_req_ready`` to the lookup pins +20.3 ps there.

The split point is a budget of the specification and not a locked limit, so we
moved it: the partition's outputs are now due at 530 ps and the lookup address
arrives at 790 ps. The fetch handshake keeps 800 ps. The constraints, the
partition's sign-off port entries and the IFU interface were changed together.
The layout was not touched, and ``signoff run signoff/ifu_predictor.toml
--only timing`` re-timed run 09's database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 27 s
   PASS  clocks       10 of 10 items passed, 63 s
   PASS  constrained  19 of 19 items passed, 63 s
   PASS  sdc          20 of 20 items passed, 63 s
   figures: period_ns=1.176 setup_slack_ns=0.005777 hold_slack_ns=0.008329

Setup went from -4.2 ps to +5.8 ps and hold stayed at +8.3 ps. The top gives
up 10 ps on each half: about +115 ps on the redirect loop and +10 ps on
``ic_req_ready`` to the lookup pins, estimated from run 07. That is not yet
confirmed by a top run on the new views, nor by flat timing of both levels.
