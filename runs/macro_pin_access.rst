Global routing: macro pins off the tracks
=========================================

The first global routing run stopped before routing (DRT-0073): 987 macro pins
had no access point. Every macro pin is a 24 nm square on M4 at the macro's
west edge, and the router reaches it only along an M4 track through its
centre and across a point of the M3 grid inside it.

Two things put pins off the tracks:

* The south macros stood flush with a core edge at 1.08 um, which is 24 nm off
  the 48 nm M4 grid. The core's foot now sits at 2.16 um, a common multiple
  of the row height and the M4 pitch, and the row count is a multiple of 8,
  which puts the north edge on the grid as well.
* Moving the core by 1.08 um moved the macros' x positions off the 36 nm grid
  of M3 for fakeram7_128x64 (dl256). Each macro now moves east by whole sites
  until its pin column holds an M3 grid point.

cand_pos is 28.0 um tall, 16 nm off the M4 grid, so it cannot stand flush with
the north edge and have its pins on the tracks. It stands 32 nm below the core
edge, which no row or channel notices. The floorplan check takes a macro within
one track pitch of an edge as flush with it.

==========================  =========================  ==================
Run                         Core                       Pins without access
==========================  =========================  ==================
Foot at 1.08 um             194.94 x 150.12 um         987 (south macros)
Foot at 2.16 um, 557 rows   194.94 x 150.39 um         902 (dl256, cand_pos)
Pins on both grids          194.94 x 149.04 um         0
==========================  =========================  ==================

The run that followed routed globally with no overflow: the first routes
overflowed 1,832 tracks on 1,246 gcell edges, and the congestion rounds
cleared them. The tightest gcell, at (94.6, 46.7) um, was 96% full.
