==============================================
Probe: the single-port assertion on a bad loop
==============================================

The assertion in ``pole_mem`` that no bank is read and written in one cycle
(design review DR-1) had passed in every bench run. To see it fail once, the
bench ran on a copy of the RTL with the loop ``LOOP_D`` set to 24, a
multiple of the slot, so that writes fall on the read phase. The copy was
made under ``build/`` and not committed.

Command, from a copy of the repository with ``LOOP_D = 24`` in
``rtl/hce_pkg.sv``::

  sh tb/run_bench.sh

Result: 10 of 12 runs failed at the first shot that overlapped a write, with::

  %Error: pole_mem.sv:73: Assertion failed in hce_tb.dut.u_pole0.u_mem:
  pole_mem: bank read and write in one cycle, read 01010101 write 11111111

The ``regs`` and one other run issue no overlapping traffic and passed. With
``LOOP_D = 23`` all twelve runs pass.
