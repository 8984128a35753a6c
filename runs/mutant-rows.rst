Surviving mutants against legal inputs
======================================

The sign-off ``mutants`` check counts a survivor as unreachable only where
``tb/mutants.rst`` gives a reason why no input within the specification reaches it.
Each of the three rows listed after release 1.2 was checked by applying the mutant
and looking for a legal event that reaches it. All runs are
``signoff run signoff/penwortham_pid.toml --only lock,design,bench,coverage,mutants``
on the RTL of release 1.2 (unchanged since d5590e2), with the same draw.

Flip look-up's accepted bit (mutant 105)
----------------------------------------

The row said that a track without a table beat is never a candidate, so the bit
is always 1 when it is read. The bit is the accepted bit, not the present bit. A
track whose table beat arrives with its mask bit 0 is present and not accepted,
takes part in every pass with an empty list, and can be the best flip. Its update
must then be empty, and only the accepted bit keeps it so, because its list end
still holds the value of the last event that accepted it.

``corners`` now ends with two events for it. The first gives lane-1 track 47 the
lane's last list (entries 147 to 282, end 283). The second sends track 47 with start
257, mask bit 0 and an electron total of 0, so pass 1 flips it to electron with a
gain of 0x1FFC00. Entries 257 to 282 now belong to track 1, whose electron yields
lie below half of its other four, and pass 2 flips track 0 (one entry on every hit)
to kaon. The model option ``unaccepted_updates`` replays the stale list as the
mutant does, and the generator's check requires that it changes track 0's word.

The mutant's own bench binary (``mutants/bench0`` of the first run below) on
``test=corners``::

    old vectors, mutant 105   test corners: 19 events, 555 checks, ... 0 mismatches   BENCH PASS
    new vectors, mutant 105   MISMATCH corners event 20 word 0: expected 03018b4c last 0, seen 03019b2d last 0
                              BENCH FAIL: 1 mismatches in test corners
    new vectors, no mutant    test corners: 22 events, 810 checks, ... 0 mismatches   BENCH PASS

The model with ``unaccepted_updates={47}`` gives 0x03019b2d for that word, the
value the mutant returned.

============================== ======================= =======================
``mutants`` item               Old vectors             New vectors
============================== ======================= =======================
all                            29 of 30, 1 set aside   29 of 30, 1 set aside
control                        18 of 20, 2 equivalent  19 of 20, 2 equivalent
Survivors                      12, 95, 105             12, 95
============================== ======================= =======================

Coverage stays at 99.81% of lines and 99.61% of branches, and ``bench`` passes 16
of 16 items.

Rows that stay
--------------

Mutant 12 (list read enable not gated by the write) and mutant 95 (``best_code``
not cleared by reset) were run on the same mutant binary over ``random`` and
``stream`` vectors from 20 further generator seeds (1000 to 1019), and both
passed every run. A scratch copy of the RTL with two probes was then run on all 12
bench tests and on the 40 seed runs. The first probe counts cycles in which a list
SRAM sees a read request and a write together. The second marks ``best_code`` when a
reset finds it nonzero and clears the mark at ``pass_start``, and reports any cycle
of the decide phase with the mark set.

================================ ============================ =====================
Probe                            Exercised                    Hits
================================ ============================ =====================
List read and write together     399,768 list reads and       0
                                 109,784 writes in the 12
                                 tests and 40 seed runs
``best_code`` read while stale   3 resets with ``best_code``  0
                                 nonzero (``resets_alone``,
                                 ``resets_min``), 281 decide
                                 cycles in the 12 tests
================================ ============================ =====================

Both rows stay, with reasons taken from the RTL's sequencing (``tb/mutants.rst``).
Neither is a proof. No formal check of either survivor was written, and the
sign-off's own proofs of mutants 12 and 95 stopped undecided at their frame limit, as
their logs show.
