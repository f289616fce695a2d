Run 07: the slice routed and through a whole sign-off run
=========================================================

Commit ``1763fd9`` flow (rebuilt unchanged at ``0f89f54``), ``make final LEVEL=rbs_slice``, then ``signoff run signoff/rbs_slice.toml --record``.

The slice's chains are stitched by location before the tree (16 chains of 313 or 314 flops), the tree is built at SS with the SRAM clock pins on the register tree, and slew, setup and hold are repaired at WC and BC in both modes before routing and once more on extracted wires after it. The first whole run failed on four things that the flow then fixed:

- ``scan_en`` is constant in both modes, so no repair had seen its tree, and 535 SE pins were over the slew limit (up to 244 ps). The flow now lifts its case analysis for one last repair.
- The extracted tree took some picoseconds of hold from global routing, so a repair now runs after detailed routing.
- The SRAM clock pins sit at the far end of their pin edges, and their clock slew was over 60 ps. Each SRAM now has two placed clock buffers.
- The 50% density limits of the SRAM pin channels had kept them empty, leaving no room for hold and clock buffers. They are removed before the tree.

The recording run passed every check but ``record``, which failed only on a pending row that nothing fails under any more::

  SIGNOFF FAIL rbs_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +28.0 / +94.0 / +133.3 ps
   * - hold slack, func and shift, SS / FF
     - +40.8 / +14.9 ps (5 ps uncertainty included)
   * - clock latency, skew, port skew, slew at TT
     - 164 ps, 13.7 ps, 6.3 ps, 36 ps
   * - cells, area
     - 25,087 placed (17,290 at synthesis), 3,800 um2, of which 1,164 hold buffers of 81.3 um2 (2.1%)
   * - worst data transition at SS
     - 79.1 ps (flow report)
   * - router violations, DRC, LVS
     - 0, 0, clean
   * - power, static drop
     - 42.1 mW, 0.74% (limit 1%)
   * - coverage, mutants
     - 98.5% lines, 98.0% branches, 96.7% and 90.0% caught

With the slice's rows gone from ``signoff/pending``, a second whole run on the same database (commit ``0f89f54``, ``signoff run signoff/rbs_slice.toml``) compared its figures with ``runs/signoff.csv`` and passed::

  SIGNOFF PASS rbs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
