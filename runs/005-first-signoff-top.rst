First sign-off of the routed top
================================

The sign-off command was run on the first routed top, with the eight tiles as the routed tile's LEF, Liberty and GDS,
on copies of the layout files. Bench, gate-level simulation, power and IR drop were left out of this run, and
mutants and coverage had run on their own.

Passed: size, placement, grid, macros, LVS (black-box SRAMs, tiles traced to their pins), corners and parasitics.

Report lines::

    FAIL  slack        40 of 54 items passed
            fail setup/func/SS: -0.015967 ns, disp_ready to u_axi_regs.survivor_event_q$_SDFF_PP0_/D; 52 of 7831 endpoints miss
            fail hold/func/SS: -0.043365 ns, scan_in[0] to u_axi_regs.write_data[28]$_DFFE_PP_/SI; 1 of 12729 endpoints miss
            fail hold/shift/SS: -0.41889 ns, u_axi_regs.clear_pulse$_SDFF_PP0_/QN to u_axi_regs.clear_seen$_SDFF_PP0_/D
            fail output_hold/shift/SS: -0.4019 ns, u_axi_regs.read_data[9]$_DFFE_PP_/QN to s_axi_rdata[9]
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 33 ports meet logic with no buffer or pad between: axi_rst_n, capture_sel, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M7.W.2: 17 of 'Max. horizontal width of M7 : 640nm' at (237.82, 163.73) ...
            fail rule/V6.S.1-2-3: 11148 of 'Min. spacing between V6 : 45nm' at (276.94, 195.94) ...
    FAIL  equiv        5 of 6 items passed
            fail macros: 64 of 3560 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: 908 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to ...,
                 rst_n (asynchronous) to u_result_collect.tile_pointer[7][4] (clk), ...

Diagnosis
---------

- Functional setup: ``disp_ready`` enters at the east edge and is counted by the AXI4-Lite registers at the west end,
  so it crosses the whole spine within the 354 ps that the 360 ps port budget leaves.
- Shift hold: in shift mode one ``scan_clk`` feeds both root muxes, and the ``axi_clk`` tree was built 16 buffers
  longer than the ``clk`` tree to balance the two functional ports. The two trees then differ by about 400 ps from one
  source, which paths between the domains and the AXI4-Lite outputs cannot hold.
- Crossings: synthesis had built the reset synchronizer's test-mode bypass as a glitch-free mux with a consensus
  term, so ``rst_n`` reached every flop in functional mode as well. The bypass is now built from kit cells
  (an inverter and an AND-OR gate), which case analysis blocks. ``axi_clk`` and ``clk`` are now named related, so
  their paths are timed instead of being taken as crossings.
- Equivalence at the tile pins: stitching connects each tile's ``scan_in`` to the top's chains, which the RTL ties
  low. The tile pins are now listed as rewired by scan.
- DRC: the power grid's V6 via arrays are spaced 32 nm apart against 45 nm. Seventeen M7 shapes over the clock
  controller, at x = 237.8 um and y = 164 to 196 um, exceed the 640 nm width limit; their source was not traced in
  this run.
