Release 1.7
===========

Release 1.7 changes documents only, in two places where they stated something that is not true of the
shipped design. The database, the views and the recorded figures are those of release 1.5 (build 13).

- ``commit_pending`` at the start of a core reset. ``resend`` is set on the ``pclk`` edge after
  ``core_in_reset_seen`` rises (one edge later in a COMMIT's setup phase), so a read or a COMMIT set up in
  the first cycle in which ``core_in_reset`` reads 1 still finds ``commit_pending`` at 0, and such a COMMIT
  is accepted and delivered after the reset. The Interface's Core reset alone now states, once for both
  modes, that ``commit_pending`` reads 1 from the cycle after ``core_in_reset`` first reads 1 until the
  resend has completed; the Requests that meet row and the Specification's reset table say "accepted
  before ``commit_pending`` rose". This was read from the RTL (``ifs_apb_regs``); no run was made for it.
- The block's power. The integration notes' Power section now gives the sign-off power of the shipped
  database as a table of estimates, read from the report of the release runs of release 1.6 and equal in
  the release runs below: 52.45 mW at 1.125 GHz and 54.93 mW at 1.25 GHz, of which 35.96 and 36.79 mW in
  the SRAMs (27.0 mW the 3 mW a macro) and 16.49 and 18.14 mW in the cells; 25.45 and 27.93 mW at Liberty
  power alone; leakage 1.23 mW at TT. Release 1.3's figures (24.8 and 27.2 mW) and a statement on leakage
  at SS that no run of this database measured are gone. The Specification's Power and Power grid sections
  refer to that table.

Release 1.7 is commit fd2ba76. Its release runs used build 13 in the main checkout with the tree clean at
fd2ba76, since no stage input differs from 5ee15ad:

::

    signoff run signoff/NAME.toml --release -j 3 --out build/release17_NAME   for the four side by side

    SIGNOFF PASS kalyke_ifs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kalyke_ifs_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kalyke_ifs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kalyke_ifs_eco_1g25: 32 passed; not applicable: antenna, levels

The four ran in about 28 minutes. No fresh-clone ``make signoff`` rebuild was made for this release.

CI on a fresh clone of fd2ba76 (.ci/run with an empty HOME) passed in 1,389 s (23.2 minutes, over the
20-minute aim).
