Run 08: the pack routed and through a whole sign-off run
========================================================

Commit ``1763fd9`` flow, ``make final LEVEL=rbs_pack``, then ``signoff run signoff/rbs_pack.toml``.

The pack routes with no router or DRC violation, a static drop of 0.34% and hold of +10.5 ps at SS and +7.6 ps at FF (3,082 hold buffers, 244 um2, 3.4% of the cell area). Four checks fail for reasons of their own:

- slack: -943 ps at SS from ``scan_in[15]`` and -790 ps to ``scan_out[15]``. Chain 15 holds the six step_clk flops alone, but every scan port was budgeted on core_clk, so the path was timed against the core clock. The constraints now time both ports on step_clk (commit ``b608203``); the pack has not been rerouted since. The record inputs into the lane skids also miss by up to 67 ps.
- crossings: the same chain makes ``u_step_sync.stop_step`` to ``scan_out[15]`` an unlisted crossing, which the same change removes.
- electrical: ``scan_mode`` is constant in both modes and reaches the skid clock gates' SE pins at 250 ps, the same fault that ``scan_en`` had in the slice, and ``rec0_valid`` and ``trace_ready`` have no port buffer.
- gatesim: every run from a random start stops on an RTL assertion (``rbs_lane_rx.sv`` line 317) in a slice that the bench simulates as RTL. The assertions are disabled while the reset is unknown or high, but a random two-state start can hold the reset low before the synchronizer has acted.

Each stands in ``signoff/pending`` with these figures.
