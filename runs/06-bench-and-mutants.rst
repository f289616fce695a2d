Run 06: testbench, coverage and mutants
=======================================

Commits ``c3245e1`` (first) and ``803af71`` (sharpened), ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``.

The bench passed at every level on its first run under the sign-off command, with the workload printing ``drain_cycles 1023``. Coverage passed at every level. The mutant check passed its bars at every level, and the survivors were then answered with better tests.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors at ``c3245e1``
     - Survivors at ``803af71``
   * - ``rbs_top``
     - 2
     - 1
   * - ``rbs_slice``
     - 5
     - 3
   * - ``rbs_pack``
     - 7
     - 5

The bench now sets and clears every sticky bit one at a time, offers words to finished and disabled lanes that must be taken at once, fails a sustained half over 1,024 cycles, drains halves whose bases are off a window boundary within 1,032 cycles, and stalls the trace port in long bursts. The survivors that remain are listed in the README with the reason that each is left.
