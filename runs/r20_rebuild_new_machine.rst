r20: release 1.3 rebuilt on a new machine
=========================================

r20 repeats r19 on a machine that had none of its build folders: one
``make signoff`` from a fresh clone of cd5683e with an empty build folder
(``SIGNOFF_RECORD=1 SIGNOFF_JOBS=9 make signoff``), with nothing else
running. cd5683e differs from release 1.3 (cdcfa87) only in the run
records, the documents and the CI script, so it builds the same design
with the same flow.

**All five sign-offs pass, and every step of the script passed (35 of 35,
3 h 23 min).** The layouts and figures are those of r19 exactly:

* Every final DEF kept its SHA-256: release 1.1's lane 8517a9fc and top
  0c0ad987 (the script's own check against ``runs/release_1.1.sha256``),
  release 1.2's ECO a032cfd6, the derivative's lane 8206eed2 and top
  84a723af.
* The five sign-off outputs read the same lines as those committed from
  r16 and r19, apart from the order of the checks and their times. The
  ``lock`` check counts one item more than in r16, since the lock now holds
  the released testbench and the revision 2 patch.
* ``--record`` left ``runs/signoff.csv`` unchanged, and the pictures came
  out byte for byte the same, so the checkout was unchanged after the run.
* The derivative's clock report at SS and FF equals
  ``runs/clock_report_r19.txt`` line for line, and its flat timing reads
  the same four summaries (func setup +5.9 ps at SS, hold +11.4 ps at FF).

::

    SIGNOFF PASS bms_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bms_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bms_lane_h16: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bms_top_h16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    35 passed, 0 failed

Step times
----------

Four of the five sign-off steps took 11 to 27% longer than in r19 with the
same thread counts, and the lane's 10% less. r19 shared its first half hour
with a CI run, and r20 ran alone. The results do not depend on the times.

==================  ==========  ==========
step                r19 (s)     r20 (s)
==================  ==========  ==========
layout              149         175
eco                 111         124
h16_layout          181         200
signoff_lane        596         538
signoff_top         1,747       1,937
signoff_top_eco     1,800       2,017
signoff_lane_h16    630         731
signoff_top_h16     1,943       2,463
handoff             379         398
h16_handoff         432         477
whole script        10,776      12,207
==================  ==========  ==========

What was not run
----------------

Nothing of ``make signoff`` was left out. CI ran before and after the run,
never beside it.
