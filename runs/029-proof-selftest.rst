Metal-only change: the proof's self-test from reset
===================================================

``make -j 8 signoff`` from a clean checkout of commit ``2f5ac74`` stopped on
two other machines at ``make meco-equivalence-selftest``. The metal-only
change's real proof had passed. The self-test's proof of its wrong copy, whose
bank 1 force register takes MODE inverted, did not end not equivalent, as the
self-test required, so no revision was signed off.

Cause
-----

The same job on the same netlist gives either verdict. On this machine the
clean rebuild of ``2f5ac74`` ran the self-test within ``make signoff`` and it
ended not equivalent after 219 s, and the same job run again by hand ended
with no answer (exit 2) after 308 s. With the hints broken by the wrong copy,
the prover's ladder runs out of budget and a trace search takes over. When its
runs make registers differ but no port shows it, the job ends with no answer,
which is the prover's verdict for a real fault that it cannot show. The bank 1
force fault shows only after a core reset, the 64 cycles of initialization and
a lookup that tests stale, at frame 151, so the search often misses it. The
real proof passes either way, since its ladder closes.

Trials
------

All runs used the hand-off netlist, the mapping table and the hints of the
clean rebuild of ``2f5ac74``, and the job of ``make meco-equivalence`` with its
8 threads. A host of 2 or 4 threads was given with ``taskset``, which the
prover reports as its hardware threads. "No answer" is exit 2, with no trace
that shows the difference at a port. Two runs shared the machine with the
sign-off of that rebuild.

.. list-table::
   :header-rows: 1

   * - Copy
     - Reset
     - Host threads
     - Result
     - Time (s)
   * - bank 1 force register takes MODE inverted (the old self-test), in ``make signoff``
     - none
     - 8
     - not equivalent, frame 151
     - 219
   * - the same, by hand
     - none
     - 8
     - no answer
     - 308
   * - bank 1 force register toggles (D from its own output)
     - none
     - 8
     - no answer
     - 293
   * - MODE register toggles
     - none
     - 8
     - no answer
     - 326
   * - MODE read-back gate takes the response bit without its inverter
     - none
     - 8
     - not equivalent, frame 34
     - 199
   * - the same
     - none
     - 8
     - not equivalent, frame 34
     - 188
   * - the same
     - none
     - 4
     - no answer
     - 268
   * - the same
     - both resets low for 4 cycles
     - 4
     - not equivalent, frame 38
     - 101
   * - the same
     - both resets low for 4 cycles
     - 2
     - not equivalent, frame 35
     - 129
   * - the same
     - both resets low for 8 cycles
     - 2
     - not equivalent, frame 44
     - 106
   * - the same
     - both resets low for 8 cycles
     - 8
     - not equivalent, frame 41
     - 79
   * - the real hand-off netlist (the real proof)
     - none
     - 2
     - equivalent
     - 73

The bank 1 force fault with both resets held low at 4 host threads had not
ended after 600 s and was stopped.

Change
------

The self-test now gives the MODE read-back gate (``spare_29_oai21``) the
response bit from the input of its inverter (``spare_29_inv_x1``), so that bit
0 of every word but MODE reads inverted. The fault shows at ``ahb_hrdata[0]``
in the first AHB read after the resets. Its job is the real proof's with both
resets held low for the first 8 cycles, the core reset's minimum length
(``MECO_EQUIVALENCE_RESET``). A proof from reset claims less than one from any
start, so a difference found from reset is also one for the real proof, whose
job is unchanged. The self-test also fails when the job holds no reset: with
the reset taken out of its rule it ended "FAIL, the job holds no reset", after
a proof that in that run found the difference at frame 34 in 222 s.

Result
------

``make meco-equivalence-selftest`` in the clean rebuild of ``2f5ac74``, with
the new rules, ended not equivalent after 86 s, with the difference at
``ahb_hrdata[0]`` in frame 41, and passed. The real proof, run with the new
rules, wrote the same job file as before and ended equivalent after 40 s. The
log excerpt is in tools/README.rst, section "The metal-only change's proof".
The fix was not run on the two machines that failed.
