Runs
====

Each run below was made with the flow of its commit at a fixed thread count.
Setup figures are for mode ``func`` at the slow corner with 5% OCV; hold is at
the fast corner once clocks are propagated. Placement figures use ideal clocks.
A record of each run that decided something follows the table.

===== =================== ============ ========== ========== ========= ========== ======= ==========
Run   Stage reached       WNS          TNS        Hold       Overflow  DRC        Cells   Area um2
===== =================== ============ ========== ========== ========= ========== ======= ==========
1     synthesis           (estimate)   (estimate) n/a        n/a       n/a        112,623 n/a
2     placement, RVT      -143 ps      n/a        n/a        n/a       n/a        112,623 n/a
2     placement, LVT      -38.9 ps     -0.89 ns   +8.9 ps    n/a       n/a        118,275 35,532
3     placement, trial r2 -31.8 ps     -0.73 ns   n/a        n/a       n/a        n/a     n/a
4     placement, repair   +29.3 ps     0          +6.5 ps    n/a       n/a        120,386 36,578
5     trial route         +25.6 ps     0          -13.2 ps   0         0          n/a     n/a
5     detailed route      +24.6 ps     0          +2.3 ps    0         0          150,674 59,661
6     whole sign-off      +19.5 ps     0          +1.6 ps    0         0          150,674 59,661
7     make signoff        +23.9 ps     0          -1.2 ps    0         0          147,749 59,550
8     hold ECO            +23.9 ps     0          +3.3 ps    0         0          147,755 59,550
9     wider M6, M7 mesh   +16.1 ps     0          +8.0 ps    0         0          148,952 59,624
10    make signoff, cut   +16.1 ps     0          +8.0 ps    0         0          148,953 59,624
11    make signoff, pass  +24.5 ps     0          +7.3 ps    0         0          148,953 59,624
12    release sign-off    +24.5 ps     0          +7.3 ps    0         0          148,953 59,624
13    15 ps hold margin   +24.5 ps     0          +11.8 ps   0         0          150,691 59,750
14    release sign-off    +24.5 ps     0          +11.8 ps   0         0          150,691 59,750
15    second draws        n/a          n/a        n/a        0         0          150,691 59,750
16    bench checks        n/a          n/a        n/a        n/a       n/a        n/a     n/a
17    release 1.0         +24.5 ps     0          +11.8 ps   0         0          150,691 59,750
18    functional ECO      +24.5 ps     0          +12.2 ps   0         0          150,887 59,750
19    release 1.1         +24.5 ps     0          +11.9 ps   0         0          150,887 59,750
20    compact layout      +25.0 ps     0          +13.1 ps   0         0          152,929 59,887
21    release 2.0         +25.0 ps     0          +13.1 ps   0         0          152,929 59,887
22    hold cell count     n/a          n/a        n/a        n/a       n/a        n/a     n/a
23    hold recovery       +29.3 ps     0          +11.1 ps   0         0          144,238 59,170
24    release 2.1         +29.3 ps     0          +11.1 ps   0         0          144,238 59,170
25    RTL repair          n/a          n/a        n/a        n/a       n/a        n/a     n/a
26    release 2.2         +30.8 ps     0          +11.1 ps   0         0          133,096 n/a
===== =================== ============ ========== ========== ========= ========== ======= ==========

Areas include the 19,663 um2 of macros. Run 26 gives no area, because the
earlier rows' figure could not be derived again from its reports; its cell
area is 19,391 um2 of standard cells (sign-off), and its cell count is
sign-off's count of placed cells. DRC counts the router's own violations
until the sign-off deck has run; run 7's, 11's, 12's and 13's layouts also
passed the deck, and run 14 signed off run 13's layout. Run 5's, 7's, 8's and
11's to 14's and 17's timing figures are sign-off's slack check, worst over
the three modes and the corners, and run 6's, 9's and 10's are the flow's own
final report. Run 15 rebuilt run 13's layout on a new machine and judged
further DRC and mutant draws on it without timing it, and run 16 changed
only the bench. Run 18's figures are the sign-off of its first layout, the
ECO of release 1.1 on run 17's layout (cells counted as in the rows above,
with the ECO's 197 cells added and one removed). Run 19 signed off both
releases, release 1.0 as in run 17 and release 1.1 on the ECO's second layout
of run 18, whose figures the row gives.

The records are, in order: first synthesis and the lane count, first
placement and the threshold mix, RTL path fixes at placement, and timing
repair at placement with flat synthesis, the clock trees, routing and first
sign-off timing, the first whole sign-off, the first ``make signoff`` from a
clean checkout, the hold ECO, the supply mesh that followed it, the slew
repair in a ``make signoff`` that was cut off, the first whole ``make
signoff`` to pass, the same at the release bars, the wider hold margin whose
power check missed its workload, its release sign-off, the second draws
of DRC windows and mutants, the bench checks for the survivors of those
draws, the release run of release 1.0, the functional ECO of release
1.1 on that layout, the release run of release 1.1, the first layout of
release 2.0 in the compact outline with a trial of a smaller one, the
release run of release 2.0, the count of release 2.0's hold cells by class,
the layouts of release 2.1 that recover them, the release run of release
2.1, the repair of three RTL faults, and the release run of release 2.2. Run
22 counted cells and timed nothing, run 23's figures are the sign-off of its
third layout, the one kept, and run 25 changed the RTL and ran only the
function checks.

``runs/signoff.csv`` holds the main figures of run 11, written by the sign-off
command, and later whole runs are held to it: runs 12, 14 and 17 were within
2% of every figure. Its rows named ``azurite_ame_eco`` hold the ECO
configuration's figures, written in run 18 from its first layout, and run 19
was within 2% of both sets. Release 2.1's figures, written in run 23 under
its configuration's name, became the rows named ``azurite_ame``, the one
configuration of the block since release 2.2, and run 26 was within 2% of
them. A whole sign-off of run 26's layout with ``--record`` (no release bars,
``SIGNOFF PASS azurite_ame: 28 passed``, record not applicable) then wrote
release 2.2's own figures into those rows, with the same values as run 26's.

RTL freeze
----------

The RTL is frozen at commit 65dca32 (``Shorten the gradient, accumulator,
solver-update, coefficient and ready paths``), on which runs 4 to 6 were made.
The final outline is a die of 339.984 x 213.840 um (72,702 um2) around a core
of 335.664 x 209.520 um (70,328 um2). From here on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

One change has been made since, in commit 981bf20 (``Keep the reset
synchronizers' test bypass in a gate of its own``), for run 6's crossings
report. The outline did not change: from run 7 on, the floorplan takes it as
fixed (``DIE_AREA`` and ``CORE_AREA``) instead of sizing it from the
utilization.
