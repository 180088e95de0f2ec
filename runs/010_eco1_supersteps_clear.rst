Top: functional ECO 1, a write clears SUPERSTEPS
================================================

Runs: ``make eco1-sources eco1-synth eco1-derive eco1-layout eco1-equiv`` on the released top of
release 1.1 (4 threads), ``signoff run signoff/louver_src_eco1.toml --only frozen`` on the first
layout, ``--only logic,timing`` on the second, then two whole runs with ``--record`` and the
``--release`` run. ``make eco1-checks released-check handoff-update`` and the four-state check on
the patched copy ran on the same layout.

The change
----------

From release 1.2 a write to ``SUPERSTEPS`` clears it, and a clearing write that meets a superstep's
release in the same core cycle keeps that release (the interface, section Clearing SUPERSTEPS, and
review row E1). The RTL change is one patch to ``cfg_regs`` in ``eco/eco1/``, and the testbench's
runs are a second patch. Both are applied to a copy under ``build/eco1/src``, and rtl/ and the
testbench stay as released.

How the cells were found
------------------------

``make eco1-derive`` synthesizes the released ``cfg_regs`` alone and compares it with the patched
module, registers paired by name. The equivalence check proves 32 points different, all of them a
``supersteps`` register's next state, each with the same case: a request with the write flag set,
address 0x1C and the reset released::

    supersteps[0]$_SDFF_PP0_:data | _326_[0]:data | _318_[0]:q=1 _326_[0]:q=1 address[0]=0 ... address[4]=1 ... request=1 rst_n=1 write=1
    ...
    # 32 registers

No other register of the module changes, so each ``supersteps`` register keeps its released
next-state logic and gets a clear term in front of its D pin: bit 0 loads the release of the same
cycle outside reset, and bits 1 to 31 load 0. The clear is decoded from the registers that the
released write to ``DROPPED`` also reads: the handshake's synchronized request, its ready and
acknowledge flops, the held write flag and the eight held address bits. Their QN pins give the
inverted values, which fits NOR3 and AND3 cells without inverters. The decode, its inverse and the
32 D-pin cells were the plan, 38 cells and 84 nets, before the first layout run. The nets are the
32 old D nets and the 32 new ones, the decode's 6 and the 14 register outputs that the new cells
read. ``make eco1-equiv`` then proves the ECO's routed netlist equivalent to the patched RTL, with
the patched RTL's synthesis (``make eco1-synth``) as its guide: 1,164 points, equivalent.

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Function
   * - ``eco1_request_write``
     - NOR3x1
     - request seen, ready and write flag, from their QN pins
   * - ``eco1_address_high``
     - NOR3x1
     - address bits 2 to 4 set
   * - ``eco1_address_low``, ``eco1_address_top``
     - AND3x1
     - not acknowledged, address bits 0, 1 and 5 to 7 clear
   * - ``eco1_clear``, ``eco1_clear_n``
     - AND4x1, INVx3
     - the clear and its inverse, which drives 31 loads
   * - ``eco1_supersteps_d_0``
     - AO32x1
     - clear and release outside reset, or the released D without the clear
   * - ``eco1_supersteps_d_1`` to ``_31``
     - AND2x2
     - the released D without the clear

Layout
------

``flow/eco/eco1.tcl`` reads the released top's final database, starts incremental global routing,
adds the cells and nets, and takes room for three times the new cells' area from the 131 fill and
decap cells nearest the registers (10.56 um2, all within 3.86 um of the registers' centre). Every
other cell is locked while ``detailed_placement`` legalizes the new ones, fill goes back into the
gaps (123 cells), the wires of the 84 touched nets are removed, and incremental global routing and
detailed routing route them. The router ended with 0 violations in 16 s. The flow's final report and
GDS merge then run on the result as on the released top. The new cells lie between x = 247.9 and
255.5 um and y = 244.6 and 250.8 um, among the registers they drive (``eco1_cells.txt`` in the
ECO's reports gives each place, and ``eco1_nets.txt`` each net).

.. image:: ../doc/images/louver_src_eco1.png
   :alt: The ECO's 38 cells and the 84 rerouted nets among the released cells (make eco1-picture)

The first layout named a cell and a net alike (``eco1_address_high``), which a netlist can't hold, so
sign-off's frozen check could not read it. The nets now carry a second prefix, and the second layout
is the one judged here.

Sign-off
--------

The configuration ``signoff/louver_src_eco1.toml`` includes the locked limits of the top after its
first ECO and the released top's bump feed points, reads the patched copy's RTL and testbench, and
compares the ECO's netlist with the patched RTL's synthesis. Its ``[frozen]`` table starts from the
released top's final DEF and keeps pins, pin order, outline, clock tree and placement, with nothing
excepted. Its goals bound the cells added (44), the cells moved (0) and the nets rerouted (96) from
the plan. The frozen check reads::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=38 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=84

The first whole run failed one check, ``levels``, because the partition had been rebuilt in this
session, and its GDS, equal to the released one but for its dates, had no run of its own. Without it
the top counted no partition power, and its IR drop read 1.26%. The partition's whole run was
repeated (SIGNOFF PASS, 29 checks, the figures of run 008), and the second whole run of the ECO gave
**SIGNOFF PASS** (31 checks passed, 59 minutes)::

    PASS  frozen       5 of 5 items passed, 367 s
    PASS  slack        42 of 42 items passed, 372 s
    PASS  ir           2 of 2 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 3264 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 271 s
    SIGNOFF PASS louver_src_eco1: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (run 009)
     - After ECO 1
   * - Setup, slow (sign-off)
     - +68.0 ps
     - +67.0 ps
   * - Hold, fast (sign-off)
     - +12.8 ps
     - +12.8 ps
   * - Flat setup and hold, both modes (``make flat-timing``)
     - +29.71 ps, +10.56 ps
     - +29.71 ps, +10.56 ps
   * - IR drop, VDD and VSS (2% at the top)
     - 1.96%, 1.85%
     - 1.96%, 1.85%
   * - Cells (placed, with fill)
     - 51,284
     - 51,322
   * - Wire length
     - 539,884 um
     - 540,092 um
   * - Hold buffers, SLVT (``make level-shares``)
     - 3.72%, 2.26%
     - 3.72%, 2.26%
   * - Clock budget table (``make eco1-clock-budget``)
     - release 1.1's
     - within 0.10 ps of it over 367 figures

The setup slack at sign-off moved by 1 ps and the worst flat paths are the released ones, since the
new cells sit on paths of a full core cycle from the handshake's registers (or a max delay of one
core period from the held fabric-domain fields) to the ``SUPERSTEPS`` registers. The ``--release``
run gave **SIGNOFF PASS** (32 checks passed, 65 minutes), its record check within 2% of the rows
that the second whole run wrote into ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS louver_src_eco1: 32 passed; not applicable: antenna, rebuilt

Own checks on the same layout: ``make eco1-scan`` shifted all 33 top chains through the ECO's routed
netlist (813 cycles), after the chain walk learned to pass the CKINVDC inverter that repair had put
on one chain; ``make eco1-equiv`` proved the netlist equal to the patched RTL; the four-state reset
check passed on the patched copy; ``make released-check`` found the released top's DEF, GDS, netlist
and parasitics equal to 1.1's manifest.

Not checked: the ECO's cells were placed and routed without timing repair, since they sit on paths
with a cycle to spare, and sign-off's slack check is the only timing judgement of them. The 131 fill
and decap cells that made room gave way to the 38 new cells and 123 new fill and decap cells in the
gaps, so some decap near the registers is gone, which nothing but the static IR check above judges. The DRC deck ran on 416 of the die's 2,080 windows, as sign-off draws them, and the
new cells lie in a window that sign-off did not necessarily draw.
