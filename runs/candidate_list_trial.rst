Candidate list depth: trial synthesis at 24 and 16
==================================================

The requirements plan 24 candidates a half and accept 16 to 32 after trial
synthesis. ``CAND_PER_HALF`` went from 24 to 16 in commit f813d26, which
changed that line of ``rtl/sb_pkg.sv`` and the model's constant and
regenerated two cases. Its message gives no reason, and no synthesis log,
run record, review row or target of a trial synthesis is kept, in the
history or in ``runs/``. This run gives the cell counts at both values.

What was run
------------

The RTL of commit c740c66 (release 1.1's sources, the files that
``design.json`` lists, with ``rtl/`` as commit bfe4097 left it) was
synthesized twice, with ``CAND_PER_HALF`` at 24 and at 16, and nothing else
changed:

::

    make trial-synth CAND_PER_HALF=24
    make trial-synth CAND_PER_HALF=16

The target copies the sources to ``build/trial/cand_<value>/rtl``, sets the
parameter there and checks that the line took it, then runs the project's
synthesis (the Makefile's ``synthesize``, ``tools/synth.tcl`` on four
threads, the slow corner's LVT and SLVT cells and ``constraints/func.sdc``)
and counts the cells of each top-level instance with
``scripts/unit_cells.py``. It is not part of CI. The two runs took about
20 s of CPU each.

Results
-------

The first lines of each run's unit count (``reports/units.txt``):

::

    24: unit                        cells   area um2
        u_fft                       18620     2646.3
        u_backend                   17866     2716.5
        u_pairing                   16259     2280.2
        ...
        total                       62732    15370.6

    16: unit                        cells   area um2
        u_fft                       18650     2649.3
        u_backend                   17825     2715.6
        u_pairing                   13341     1868.1
        ...
        total                       59785    14957.0

=========================  ============  ============  ============  ============
Unit                       Cells at 24   Cells at 16   um2 at 24     um2 at 16
=========================  ============  ============  ============  ============
``u_pairing``              16,259        13,341        2,280.2       1,868.1
``u_fft``                  18,620        18,650        2,646.3       2,649.3
``u_backend``              17,866        17,825        2,716.5       2,715.6
Other units and top level  9,987         9,969         7,727.6       7,724.0
Total                      62,732        59,785        15,370.6      14,957.0
Registers (synthesis)      12,924        12,438
=========================  ============  ============  ============  ============

Going from 24 to 16 takes 2,918 cells (17.9% of the unit at 24) and
412.1 um2 off the pairing unit, and 2,947 cells (4.7%) and 413.6 um2 off the
block. Every other unit moves by less than 50 cells, in both directions,
as synthesis restructures every unit a little when one changes. The run at
16 gives the same total, 59,785 cells, as the fresh synthesis of release
1.1's RTL in its run record (The ECO).

Synthesis estimates the clock as met with 2 ps to spare at 24 and missed by
3 ps at 16, on paths outside the pairing unit (in the canceller at 24, to
``m_axis_tvalid`` at 16). Margins of a few picoseconds in an estimate
before layout do not tell the two values apart.

At 24 synthesis also warns that the winner's reads of ``down_f`` and
``down_level`` in the pairing unit can pass the end of their 24 entries,
because the 5-bit index can name entries up to 31. At 16 the index has
4 bits and the warning does not appear.

Not run or not shown
--------------------

* The figures show what each value costs in cells. They do not show why 16
  was chosen in commit f813d26, and this record does not claim a reason.
* This is today's RTL. A trial behind commit f813d26 would have run on the
  RTL before it, whose pairing unit still gave the duplicate count pulses
  that the commit removed, and release 1.1 has since changed the input
  stage and three lines of the top level. The pairing unit itself has not
  changed since f813d26.
* Neither value was placed or routed, and timing is the synthesis estimate
  alone. The model, the cases and the bench were not run at 24; the cases
  are generated for 16.
