Top: first placement
====================

Run: ``make top-place`` on the first top netlist (41,706 cells, 14,292 registers, 3.9% SLVT) with the
bank's placed abstract (commit 498990c plus the routability setting below), 4 threads.

A trial of the top's floorplan scripts before the netlist existed had shown the placer's routability
mode reverting to snapshots for 870 iterations without settling. Over the partitions only M7 is free
to the top, which the placer reads as overflow in a quarter of the tiles however the spine's cells are
spread. We turned that mode off and left congestion to global route. Placement then converged with a
final overflow of 0.099.

Slow-corner timing with ideal clocks failed by far::

    wns -427.4 ps   tns -3310.7 ps
    g_bank7.u_bank7/scan_en (louver_bank)         557.53  984.97 -427.44 (VIOLATED)
    ig_credit[7] (output)                         388.30  460.79  -72.49 (VIOLATED)

Both were constraint faults, not logic. ``scan_en`` is held low in the functional mode, yet it was
timed as a one-cycle path from the north pin into every partition. The core reset synchronizer's
output reaches ``ig_credit``, ``ld_in_ready`` and ``ld_out_valid`` through the gates that force them
low, and its release was timed to those pins, but the spine reset holds each of those registers low
for two more cycles, so the release can never reach a port.

Fix (commit b67c42e): case analysis holds ``scan_en`` at 0 in the functional mode and 1 in shift, and
the release path is a false path with its reason. Concurrent assertions in ``ingress_port`` and
``ld_port`` check that each handshake register is low when the reset is released. A copy of the RTL
with the credit register's reset removed fails that assertion in the ``core_reset`` run at every seed
we tried (1, 2 and 3).
