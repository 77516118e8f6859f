===================================
Run signoff_hce_pole: first whole run
===================================

``signoff run signoff/hce_pole.toml --record --out build/signoff/hce_pole``
on the partition's final layout (``build/pole/hce_pole_final.def`` and
``.gds``), started at 07:25. The flow wrote a new final layout at 07:46 and
new abstract views at 08:11, while this run was going, so checks that read
the layout late may have judged the newer one. Run it again on a layout
that stays put before the figures are taken as final.

Verdict: SIGNOFF FAIL, 26 passed; failed gatesim and clocks; frozen,
antenna, rebuilt, levels and faults not applicable; record written.

::

  FAIL  clocks       16 of 20 items passed, 1086 s
          fail slew/func/TT: 73.078 ps (at most 60), u_mem.gen_bank[5].u_collar.expect_bg_q[2]$_DFF_P_/CLK; 144 of 6400 pins over
          (the same in shift, capture and bist)
  FAIL  gatesim      21 of 24 items passed, 1728 s
          fail synth/test=bist,ram_fault=u_pole0.u_mem.gen_bank_3.u_collar,...: BENCH FAIL, after: ERROR at 26913370: BIST select 0: status 0x4000, exp fail flags 00001000
          fail final/test=tap: %Error: hce_sum.sv:75: Assertion failed in hce_tb.dut.u_sum: hce_sum: heat_valid differs between poles: 011011
          fail final/test=bist,ram_fault=...: the same as on the synthesized netlist
  figures: synth_cells=25395 cell_area_um2=4967.4 power_mw=43.646 period_ns=1
           setup_slack_ns=0.025741 hold_slack_ns=0.009129 timed_endpoints=55122 exceptions=10
  SIGNOFF FAIL hce_pole (not signed off): 26 passed; failed: gatesim, clocks

Causes
======

* ``clocks``: clock-pin slew at the typical corner. The tree leaves the
  BIST collar registers of bank 5 on slow leaf nets. A flow matter, listed
  in ``signoff/pending``.
* ``gatesim``, ``test=bist``: the gate simulation flattens the netlist and
  names each memory ``u_u_mem.gen_bank[N].u_collar.u_ram``. The memory
  model's fault selector ``u_pole0.u_mem.gen_bank_3.u_collar`` then matches
  no macro, no fault is planted, and the run misses its expected fail flags.
  A bench matter, listed in ``tb/pending``.
* ``gatesim``, ``final/test=tap``: the run steps the TAP through all 16
  instruction codes. SCAN_SHIFT shifts the chains of the scan netlist, so
  the six instances leave step, and the heat-valid assertion of ``hce_sum``
  fires. The RTL and the synthesized netlist have no scan and pass. A bench
  matter, listed in ``tb/pending``.

Before and after
================

The first whole run (06:47, on the layout of 06:39) also failed
``structure`` and ``electrical``:

==============================  ==============================  ==========================
Check                           First run                       This run
==============================  ==============================  ==========================
structure: latch                8 lockup latches not listed     listed under [[allow]]
structure: unread_input         dose_valid not listed           listed under [[allow]]
electrical: port_buffers        scan_out[7:0] meet the AND2     pass (flow buffers them)
clocks: slew at TT              63.2 ps, 2 pins                 73.1 ps, 144 pins
setup slack, func SS            +30.7 ps                        +25.7 ps
hold slack, FF                  +7.5 ps                         +9.1 ps
static drop (goal 1.4%)         0.50% VDD, 0.46% VSS            pass
==============================  ==============================  ==========================

``dose_valid`` is unread by design: the partition takes the dose at edge 18
by its own pipeline count and only an assertion compares the strobe with
that count, so synthesis removes its wrapper flop.

Not run here: the top's whole run, which needs this run to end OPEN on the
same partition GDS.
