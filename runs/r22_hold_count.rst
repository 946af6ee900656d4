Run 22: hold cells of release 2.0 by class
==========================================

Run 22 rebuilt release 2.0 from the checkout and counted its hold cells by
class, as the first step of release 2.1. ``make compact-final`` at commit
8838325 in an empty build folder gave run 21's layout (DEF ``0d3d7c91...``,
GDS ``52e224c5...``). The full digests are in ``runs/r21_layouts.sha256``,
and ``make compare-layouts-2.1`` compares them with those of run 19. Two more
rebuilds in the same folder with the shared scripts of release 2.1, which
take today's values as their defaults, gave the same two digests: one before
the chain ordering was added and one at commit 06aa8ba (``make
capture-timing RELEASE=2.0``, which rebuilt the stages from the clock tree
on).

How the cells are counted
-------------------------

``make hold-cells`` (``flow/hold_cells.tcl`` and ``flow/hold_cells.py``) reads
the final DEF and database with the flow's own parasitics, and the databases
of the clock tree, routing and ECO stages. A cell named ``hold*`` or
``eco_hold*`` is a hold cell. Each is counted once:

- in the stage whose database first holds it;
- in the class of the endpoint with the least hold slack that it reaches
  through buffers and inverters (SRAM input, reset, scan input, data input or
  other), where a walk that reaches a logic gate follows the worst hold path
  through that gate;
- in the scene that binds that endpoint on the final layout. This is not a
  replay of the repair that added the cell.

The count must equal the DEF's number of hold cells, and the summary fails on
a missing stage list, a cut or unparsed file, or a cell list that differs
from the DEF (``make test-hold-cells``, in CI). The count took 49 s and
12.6 GB.

Release 2.0
-----------

==========  ==========  =======  =====  ======  =========
Class       clock tree  routing  ECO    Total   Endpoints
==========  ==========  =======  =====  ======  =========
SRAM input  6,469       597      22     7,088   1,987
reset       1           4        1      6       4
scan input  1,932       1,333    1,874  5,139   4,232
data input  306         312      6      624     338
total       8,708       2,246    1,903  12,857
==========  ==========  =======  =====  ======  =========

The DEF count equals the logs' 12,857. The scene is the same in every mode at
FF for 12,691 cells, because hold does not depend on the period and the modes
differ only by case analysis. A scan input's hold check is timed in ``func``
too, since the scan flop's SI check does not depend on ``scan_en``, so these
cells would be needed without a shift mode.

SRAM inputs hold 55% of the cells, 3.56 cells on each of the 1,992 macro
inputs (1,987 of them have at least one), most on ``wd_in`` (6,517). The
plan's 4.3 to 4.4 cells per input divided every clock tree cell by the macro
inputs. Six cells protect reset endpoints, five of them on scan inputs of the
reset synchronizers, and none protects a path from ``rst_n`` or
``ring_rst_n``, because the repairs do not see capture mode.

Scan hops
---------

The count traces every scan input back to the flop that launches its hop and
times both clock pins in ``func`` at FF. The skew is the one that the check
sees: late capture arrival less early launch arrival less the common path
credit.

=========  ==========  =====  ==========  ===================  ===================
Skew (ps)  Hops with   Cells  Hops        Nominal skew, hops   Nominal skew, hops
           cells              without     with cells           without
=========  ==========  =====  ==========  ===================  ===================
<= 0       0           0      1,078       1,642                7,476
0 to 5     899         899    10,834      2,262                6,066
5 to 10    1,338       1,338  1,349       286                  12
10 to 20   1,562       1,947  269         28                   0
> 20       419         909    24          0                    0
=========  ==========  =====  ==========  ===================  ===================

Every scan input cell sits on a hop with positive skew (median 9.3 ps, against
0.57 ps on hops without cells), but the nominal skew of the same clock pins,
timed with the derates off, has a median of 0.47 ps. The skew that costs the
cells is the 5% derate on the branches of the tree that the two flops do not
share. Only 112 of the 4,218 hops with cells join two flops of one leaf,
against 9,252 of the 13,554 hops without. Finding H1 of the change review
expected hops to miss on the margin alone. The count shows that they miss on
skew, but on derated skew between leaves, not on the order of the clock
arrivals. Ordering hops by arrival would gain a few ps at most, so release 2.1
orders each chain leaf by leaf instead.

Consequences for release 2.1
----------------------------

Half of 12,857 is 6,428. The SRAM class alone is 7,088 cells, so the macro
clock change can reach the target only if it removes nearly all of them, and
the scan class (5,139 cells) is the second lever. The plan's offset of about
73 ps at FF assumed 4.3 cells of about 10 ps per input. Run 23 takes the
offset from the layout.
