Release 1.6
===========

Release 1.6 changes documents only: eleven places in the Interface, the Specification and the integration
notes that left a rule open or stated it wrongly. The database, the views and the recorded figures are those
of release 1.5 (build 13). One figure was measured for it: the eight-lane latency table's ``H(0)`` tail, which
a probe on run latency of the eight-lane bench put at 7 cycles (last beat taken at edge 913, last
intermediate write at 920, ``V(0,0)`` started at 921, ``res_valid`` first sampled high at 1177), so that the
table totals the 264 cycles that the bench measures. The probe was a scratch bind module and is not kept.

Release 1.6 is commit a06ee35. Its release runs used build 13 in the main checkout with the tree clean at
a06ee35, since no stage input differs from 5ee15ad:

::

    signoff run signoff/NAME.toml --release -j 3 --out build/release16_NAME   for the four side by side

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kalyke_ifs_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kalyke_ifs_eco_1g25: 32 passed; not applicable: antenna, levels

CI on a fresh clone of a06ee35 failed once, in the mutant check of the eight-lane derivative, when the
command could not start one of its own bench scripts:

::

    ERROR mutants      0 of 1 items passed, 121 s
            error run: the bench did not start: prlimit: failed to execute .../build/ifs8/ci/signoff/mutants/
            bench0/test=latency,seed=2.sh: Text file busy

The same check passed in CI of 5ee15ad, whose sources are the same. A second fresh clone of a06ee35 passed CI (.ci/run with an empty HOME) in 1,381 s
(23.0 minutes), without the lock beside it. The first failure is listed here as seen; its cause inside the
command was not traced.
