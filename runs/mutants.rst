Mutant survivors
================

The sign-off mutant check on b028fbc caught 28 of 30 mutants over all modules
and 18 of 20 in control logic. Three earlier survivors (a quantizer scale bit in
stage F, an early end of BIST and a stuck start in the emit unit's palette
size) were answered with better tests: 32x32 escape CUs at a low QP of every
QP phase, with the case generator checking that every scale bit moves a level,
and a BIST end time bounded from both sides.

The four survivors left were each simulated in a copy of the RTL and compared
with the unchanged RTL at every output port and every core clock edge over all
ten runs, and over a further run that held ``res_ready`` low for 3,000 cycles
on the first word of every packet. No port value differed, for these reasons:

=========================================== =====================================================
mutant                                      why no port value can change
=========================================== =====================================================
``plt_trellis``: ``position[1]`` stuck at 1 a back-pointer word is written early with part of its
in the word-end compare                     bytes, then written again in full two cycles later at
                                            the same address, and stage E, its only reader, never
                                            overlaps stage D
``plt_clock_gate``: the clock of one record the register takes the same data half a cycle early,
cost gate inverted                          and the lanes read the record's costs only in stage
                                            D, long after they are loaded
``plt_traceback``: ``start`` stuck at 1 for ``cost_h`` is read only right after start and when
``cost_h``                                  the header is formed, at the end of E, and the lane's
                                            result changes only after the next CU's trellis,
                                            which cannot start before E ends
``plt_ingest``: ``done`` held at 1 in reset stage A still ends on the histogram unit's done,
                                            which always comes two cycles after ingest's
=========================================== =====================================================

On the RTL of release 1.2 (STATUS bit 4) and its eleven bench runs, the
mutant check of run signoff-8 caught 28 of 30 mutants over all modules and 18
of 20 in control logic (93.3% and 90.0%), and left the same four survivors;
no mutant was drawn in the new lines.
