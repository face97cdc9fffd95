Testbench, first runs on the RTL
================================

The sign-off command's bench check on the top's RTL (``signoff run
signoff/andover_tog.toml --only bench``), once every unit was written, passed 14
of 16 items and failed two runs.

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 255 s
   fail run/test=onebeat: ERROR cycle 3821: one queue releases 0.250 TLPs a cycle
   fail run/test=purge: ERROR cycle 2789: port 0: id 215 (sid 0x15 t 1 class 0
        seq 2 beats 1 trusted) leaving not reached in 200 cycles
   figures: bench_egress_beats_per_cycle=0.893 bench_verdict_latency_cycles=15

The workload run reached 0.893 beats a cycle at its lowest port, against 0.74
required, and the latency run 15 cycles at the southern ports (13 at the
northern ones), against 16 allowed.

The ``onebeat`` run found one trusted queue alone draining at one TLP every four
cycles. A queue whose descriptors had spilled into the link store refilled its
next register at two TLPs in seven or eight cycles, because each refill read
waited for the one before. That is the review's DR-2 rate, which the plan's head
and next registers were meant to remove.

The ``purge`` run found covered TLPs discarded when their ``eop`` had been taken
at the pins up to four cycles before a fail. The tagger dropped a trusted TLP
whose stream froze before the TLP reached its own enqueue, and the freeze reaches
the tagger a few cycles after the verdict reaches the pins. The specification now
judges such a TLP against the limit like any held one, and the tagger no longer
drops it.
