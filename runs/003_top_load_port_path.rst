Top: load port handshake path
=============================

Run: ``make top-place`` after the constraint fixes of the first placement (commit b67c42e).

With the functional mode free of ``scan_en``, the worst paths were in the load port and the
partitions' scan inputs::

    wns -57.3 ps
    u_ld_port.pin_left[0]/D                       778.27  835.61  -57.34 (VIOLATED)
    u_bank1/scan_in[2] (louver_bank)              703.88  756.94  -53.06 (VIOLATED)

The first path starts at the ``ld_in_ready`` register, which sits at the east edge beside its pin, and
ends in the 12-bit beat counter, which the lanes to all eight banks pull west. Four repeaters on the
wire took 300 ps of the cycle. The ``ld_in_valid`` input, with its 330 ps budget, fed the same counter
in the same cycle.

Fix (commit 06c9ce4): only the handshake register, a taken pulse, a three-bit credit count and the
input register see the pins in a cycle. The counters and the lane issue take the registered taken
pulse, and the far side grants credits back one per cycle, four at most, never more than the beats
left. The drain side had the same pattern and got the same split, with one more buffer entry to keep
one beat a cycle. Every testbench run and the own tests passed again (throughput 0.740).

After the fix the worst functional core_clk endpoint outside the scan paths is
``u_ld_port.reserved[3]`` at +41.2 ps, then the stage-3 switch queues at +44 ps. The partitions'
``scan_in`` paths exist only because the RTL ties the top's ``scan_in`` straight to the banks until the
chains are stitched, which the next runs take up.
