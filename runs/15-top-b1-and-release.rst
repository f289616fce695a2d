Run 15: the top's B1 closed, and the release run
================================================

Commits ``fe9d659`` (the top's ECO) and ``7fc34c3`` (the release run).

Why the top's B1 missed
-----------------------

Run 14 left two pins of the top over 85 ps in the sign-off, ``load_slew5858/A`` at 88.8 ps and ``load_slew5941/A`` at 85.6 ps, and put it down to a slower input edge at their drivers. That reading was wrong. A timing session of our own on the sign-off's netlist and parasitics of that run (OpenROAD, ``report_check_types -max_slew`` under a 72 ps limit) gave the causes:

- The drivers' input slew was the same as in A0 (20.5 ps at ``load_slew5857/A``), but their output slew had grown from 34.3 to 57.5 ps.
- The net ``net5857`` had the same wires in A0 and B1, but its capacitance in the sign-off's SPEF had grown from 13.0 to 23.3 fF. In B1, six rerouted nets (``net13316``, ``net13319``, ``net18101``, ``net18106``, ``net18114``, ``net18118``) ran on M7 beside it, on tracks 64 to 384 nm away, where A0 had none.
- Thirteen pins that read under 72 ps in A0, at the ends of hops of that bundle, read 74 to 89 ps in B1, eight of them over 80 ps.

The ECO timed untouched nets on the sign-off's A0 parasitics, which no longer held once their neighbours moved, and its changed nets on the router's own extraction. On the B1 layout that extraction read up to 1.40 times less slew than the sign-off on the pins over 70 ps (57.7 ps against 79.9 ps at ``channel_repeater_630/A``), because it splits a long wire into pieces of about 50 ohms; ``-max_res`` did not change that. OpenROAD's extraction of the router's DEF, with the same rules, read 85.1 ps at ``load_slew5858/A`` and stayed within 1.09 of the sign-off on every pin over 70 ps (median 1.01).

The fix
-------

A first try (not kept) re-extracted the nets whose capacitance had changed: it found 144 such neighbours, ``net5857`` among them (13.47 to 22.32 fF), but on the router's extraction ``load_slew5858/A`` still read 68.2 ps, so nothing was repaired.

``fe9d659`` writes the layout as DEF after each round, extracts it with OpenROAD (``eco/top_extract.tcl``), and times every net on that. A round so timed is judged against 77 ps, which with the ratio of 1.09 leaves the sign-off under 84 ps. The ECO now takes two rounds:

- round 1, as in run 14, then 8 pins over 77 ps, the worst 85.1 ps at ``load_slew5858/A``;
- round 2, in which the slew repair buffers those hops, then none over 77 ps, the worst 76.7 ps at ``load_slew5961/A``.

.. list-table:: The top's B1 ECO
   :header-rows: 1

   * - Figure
     - Run 14, attempt 3
     - Run 15
   * - rounds
     - 1
     - 2
   * - cells added, resized (of 21,432)
     - 43, 21 (0.30%)
     - 56, 30 (0.40%)
   * - largest move
     - 0.16 um
     - 1.08 um (``wire7841``)
   * - setup at SS, hold at FF with 10 ps, on the ECO's timing
     - +14.6 ps, +4.7 ps
     - +19.8 ps, +5.3 ps
   * - worst data slew at SS, sign-off
     - 88.8 ps
     - 80.1 ps at ``load_slew5961/A``

The sign-off on that layout, ``--only parasitics,electrical,slack,corners,frozen,placement``::

  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row rbs_top_b1:electrical: remove the row

so the row left ``signoff/pending``, which is now empty. The top's own B1 checks on it: ``make eco-check`` 0 of 7 items failed, ``make layout-check-b1 LEVEL=rbs_top`` 0 of 14 failed (hold-buffer area 4.81%), and ``make flat-timing-b1`` 90 checks passed, 0 failed (worst setup +18.3 ps at SS, from ``trace_ready`` into the pack).

The top's B1 figures had never been recorded, and a release run compares figures with ``runs/signoff.csv``. They were recorded by ``signoff run signoff/rbs_top_b1.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record``, after a whole run of the B1 slice in the same build, so that the top's power counts each slice's own run.

The release run
---------------

``make signoff`` on a fresh clone of ``7fc34c3``, with an empty home and a new, empty ``build/`` folder, as one command from 11:19 to 13:40 (141 minutes)::

  SIGNOFF PASS rbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_pack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rbs_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_pack_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
  ...
  flat timing: 60 checks passed, 0 failed
  flat timing: 90 checks passed, 0 failed
  signoff: every level of both revisions and every own check passed

Every configuration ran with ``--release``, so its ``record`` check compared its main figures with ``runs/signoff.csv`` and passed, and nothing was open. The own checks that passed: ``layout-check``, ``scan-shift`` and ``pin-order-check`` at every level, ``eco-check`` and ``layout-check-b1`` at every level, ``flat-timing``, ``reset-x`` and ``flat-timing-b1``.

The flows of the three levels ended by 11:28, the A0 whole runs of the slice, the pack and the top took 11, 15 and 33 minutes, the ECOs and B1 views 6 minutes, the B1 whole runs 10, 14 and 39 minutes, on 8 threads each, and the own checks 4 minutes. The final DEFs of every level of both revisions are equal byte for byte to those of the clone in which the top's ECO was made, and those of A0 and of the B1 partitions also to the working tree's.

.. list-table:: The release run, B1 figures from the sign-off
   :header-rows: 1

   * - Figure
     - Slice
     - Pack
     - Top
   * - setup at SS, hold at FF with 10 ps
     - +23.6 ps, +10.1 ps
     - +6.1 ps, +5.1 ps
     - +14.2 ps, +4.7 ps
   * - worst data slew at SS (limit 85 ps)
     - 74.9 ps at ``_23600_/A1``
     - 84.7 ps at ``rebuffer11649/A``
     - 80.1 ps at ``load_slew5961/A``
   * - clock slew (sign-off), static drop
     - 36.6 ps, 0.74%
     - 32.0 ps, 0.34%
     - 50.0 ps, 1.83% (VDD) and 1.71% (VSS)
   * - power
     - 42.1 mW
     - 35.1 mW
     - 207.4 mW, each partition counted with its own run

After it, ``signoff run --release`` was run again on each configuration in the same clone, at ``91d0801`` (whose later commits change only the hand-off's extraction and the documents), one at a time from 13:45 to 15:52::

  SIGNOFF PASS rbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_pack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rbs_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_pack_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rbs_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

CI passed on clean clones of ``7fc34c3`` and ``91d0801``.
