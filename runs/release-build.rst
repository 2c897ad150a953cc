Clean build of commit ae6c8c8
=============================

``RECORD=1 make -j2 signoff`` was started at 08:35 UTC on 26 December in a
fresh clone of commit ae6c8c8, with ``build`` linked to an empty folder. An
earlier start at commit a3adcd2 (07:46 UTC) was stopped at 08:35 in the
partition's route stage, because that commit's flat timing check could not
pass on any layout (``runs/hierarchy-timing.rst``) and its flow's check
timed three corners in one session; nothing of it was kept.

Partition
---------

Every stage ran from the empty folder. Stage times from the build's files:
floorplan and power grid 08:37, placement 08:44, tree 08:51, skew 08:54,
global route 08:59, detailed route to 09:37, repair stage with the
repair route of the changed nets (2 cells carried over, 2 nets cleared,
clean on its first try) to 10:07, finish, GDS (``stream: wrote
build/ssb_part/final.gds with 0 errors``) and the three views, one corner a
session, by 10:16: 1 hour 41 minutes in all.

The repair stage's check, one corner a session (``eco_check_MODE_CORNER.rpt``),
in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
   * - SS
     - +21.3 (``shift`` +3,193.2)
     - +15.7
     - 78.1, at an SRAM clock pin
   * - TT
     - +115.2
     - +9.7
     - 54.4 (limit 60 at TT)
   * - FF
     - +159.2
     - +5.8
     - 48.5

The partition's sign-off ended **SIGNOFF PASS**
(``build/signoff/ssb_part.log``)::

    PASS  slack        72 of 72 items passed, 796 s
    PASS  drc          3 of 3 items passed, 3450 s
    PASS  gatesim      22 of 22 items passed, 4084 s
    PASS  mutants      2 of 2 items passed, 4469 s
    PASS  ir           2 of 2 items passed, 4558 s
    SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``report.json``) equal the flow's check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, every mode but ``shift``, SS / TT / FF
     - +21.318 / +115.151 / +159.206 ps, TNS 0
   * - Hold WNS, every mode, SS / TT / FF
     - +15.675 / +9.683 / +5.809 ps
   * - Mean clock arrival at SS / TT / FF
     - 335.6 / 243.6 / 192.5 ps
   * - Static IR drop, virus (45.63 mW)
     - 0.199% (1.39 mV) on the worst rail
   * - Static IR drop, sustained workload (39.47 mW)
     - 0.199% (1.391 mV)
   * - Cells
     - 57,103 synthesized (49,704 logic, 6,463 registers); 54,635 placed
   * - Cell area, utilization
     - 7,618.3 um2, 53.95% of the core with taps
   * - Wire
     - 247,812 um, 546,718 vias, 0 router violations
   * - Mutants
     - 86.7% killed (90.0% of control mutants), 4 survivors listed by the run

These are the figures of the sixth layout's partition after the repair
route of the changed nets (``runs/repair-route.rst``): the flow repeats
exactly at its pinned thread counts, so the clean build gave the same
layout.

Top
---

The top's synthesis ran beside the partition's flow. Its floorplan waited
for the partition's views and started at 10:17; placement 10:33, tree
10:56, skew 11:05, global route to 11:49 (WNS -37.5 ps at SS after 2,844
hold buffers, where the seventh layout's global route read -15.1 ps), and
the detailed route from 11:50 to 13:32, 0 violations. The route stage's
own report reads WNS -62.1 ps and TNS -2,322.2 ps at SS, where the seventh
layout's route stage read -2.1 ps, so its repair stage starts 60 ps further
from closure. The rest of the top (repair stage, trim, repair by mode, their
routes, finish, GDS), its sign-off and the project's checks had not run
when this record was written.
