memory-12e: memory of the derivative top's sign-off
===================================================

The derivative top's sign-off (``signoff-12e``, ``-j 6``) peaked at 48.0 GB of
the machine's 47 GB at 09:36, 23 minutes into the run, and then held about 11
GB for the 80 minutes of its DRC windows. Used memory was sampled every 15 s,
so it shows the phases but not the processes. The sign-off command ran again
on the same layouts (commit 575c8e4) at ``-j 4``, with its own ``--out``, and
the resident memory of every process under it was summed every 10 s. Only a
bound check build with at most 4 threads, outside the run, shared the machine.

A first try at ``-j 4`` from 11:51 is not used: a second sign-off run of the
8-engine tile was started beside it by mistake, and the kernel stopped both of
the run's mutant proofs for lack of memory at 12:04 and 12:10.

Phases at ``-j 4``, from 12:36:

=================  ===============  ======================================================
Time               Run's memory     Largest processes
=================  ===============  ======================================================
12:36 to 12:49     3 to 19 GB       the command (9.7 GB), the routing check (7.9 GB),
                                    timing and simulation builds (1 to 2 GB each)
12:49 to 13:03     up to 39.7 GB    the mutant check's two proofs of the flat top (14.1
                                    GB each at their end), the command (9.9 GB), two
                                    timing jobs (1.2 GB each)
13:03 to 13:39     10 to 20 GB      mutant and gate-level simulations, the command
13:39 on           10 to 11 GB      DRC windows (0.4 GB each) and the command
=================  ===============  ======================================================

The peak is 39.7 GB at 13:02:49 (41.7 GB used on the machine). The two proofs
start together, grow for the 15 minutes until their time-out and decide
nothing on the flat top ("survivors were not tried for equivalence: yosys had
not finished after 15 minutes"), so they set the peak whatever the job count.
With 6 jobs, four other jobs run beside them, which gives the 48.0 GB of
``signoff-12e``. With 4 jobs two run beside them. In this run those were two
timing jobs. Had one of them been the routing check (7.9 GB), the peak would
have come to about 46 GB, and no job count above 2 excludes that. The
derivative's top is therefore signed off at ``-j 4``, the count at which the
measured peak stays under 42 GB, and the release run's memory is sampled in
the same way.

The run was stopped at 13:49 in its DRC, once the rate was known. Every check
that had ended passed (mutants 26 of 30 and 18 of 20, as in ``signoff-12e``).
With 4 jobs and nothing else in the run, the DRC took 7.3 windows a minute, so
its 429 windows end about 14:27, and the whole run takes about 1 h 52 min,
against 1 h 47 min at ``-j 6``.

Estimate of the derivative's release run (``make signoff ENGINES=12
RELEASE=1``):

========================================  ===========  ======================================
Stage                                     Estimate     From
========================================  ===========  ======================================
Layouts and views of both levels          45 min       the flows in CI, four side by side
Tile sign-off, ``-j 8``                   49 min       ``signoff-12e``
Top sign-off, ``-j 4``                    1 h 52 min   this run
Own checks at 12 engines                  55 min       bound checks 32 min (``mutants-12e``),
                                                       the rest as in release 1.1
Total                                     4 h 21 min
========================================  ===========  ======================================

The estimate is under 5 hours, so nothing was shortened.
