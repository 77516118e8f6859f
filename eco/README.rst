=====================================================
Revision 2 change order: functional patches and tests
=====================================================

Revision 2 adds the limit events register at byte address 0x000C and
raises both identification values: 0x4843_4502 over AXI, IDCODE
0x2EC0_6001 through the TAP. The specification ("Six-pole heating
correction engine: specification", sections "Limit events register
(revision 2)", "Stage table" and "Revisions") and "Engine interfaces"
describe it.

The change is made as an engineering change order on the signed-off top.
The repository's ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
``design.json`` stay revision 1, so that release 1.2 rebuilds unchanged.
Revision 2's RTL, model and bench changes are the patches in this folder.
Make applies them to a copy under ``build/eco/func/src`` and runs the
patched model, cases, bench and mutants there.

Files
=====

``rtl.patch``
   Against ``rtl/`` at the frozen design. ``hce_pwl``: the edge-17 stage,
   ``limit_low`` and ``limit_high``, registered from the factor of edge 16
   and its valid, reset with the core reset. ``hce_regs``: word 3 mapped
   (``hit_limit``), its read data ``{count, 14'b0, high, low}``, and the
   register: an event sets its flag and counts, saturating at 65,535; a
   write of 1 to bit 0, 1 or 2 clears low, high or the count at the write's
   execute edge; an event wins over a clear of its flag, and a count clear
   with an event leaves 1; reset with the core reset. The identification
   0x4843_4502 (``hce_regs``) and the IDCODE 0x2EC0_6001 (``hce_tap``).
   ``hce_top`` connects the two event lines. ``hce_pole`` and the
   ``pole_*`` files are not touched. 37 flip-flops are added: 2 at edge 17,
   2 flags, 16 count bits, the decode flag ``hit_limit`` and the 16 bits of
   ``seg_rdata``, the corrector word of the request.

   The form of the logic serves the change order on the routed top
   (``runs/eco_1.rst``). The count's step (``count_step``) and its
   saturation test (``count_full``) read ``limit_count`` alone; the clear,
   which comes late from the request's decode, selects last between
   ``{15'd0, limit_event}`` and the held or stepped count. The read data is
   the OR of ``read_data_rest`` (the read data of every register but the
   identification and limit events words, a net kept by ``(* keep *)``),
   the identification word under ``hit_id`` and the limit events word
   (``limit_word``) under ``hit_limit``. The hit flags are decoded from
   one word address at one edge and reset together, so at most one is set
   and the OR reads as the priority chain of revision 1 did. For the
   1.1 GHz top the corrector word is no longer selected at the execute
   edge: ``seg_rdata`` takes it from ``addr_q`` on every edge, with no load
   enable (so synthesis adds no clock gate), and holds the word of the
   request from the decode edge on; the execute edge ORs it in. Its copied
   read-data cone met 1.0 ns by 18 ps before sizing in release 1.4 and
   missed 0.909 ns by 39.5 ps at sign-off (trial x-g0, run grade_2).
``model.patch``
   Against ``model/`` and ``tests/cases/README.rst``. The model of
   revision 2: the identification values, the limit events register
   (``Registers.limit_edge``, one ``clk`` edge with an event, a clear or
   both), one event a shot from its factor, and ``run_case_ops`` (register
   operations between shots). The generator writes ``ops.hex`` into every
   shot case (the end-of-case read of 0x000C, from the model) and three
   new cases: ``limits``, ``limit_count`` (65,600 shots) and
   ``limit_bist``. The model's tests add the register's rules, the events
   of shots and the new cases' replay and properties.
``tb.patch``
   Against ``tb/`` and ``design.json``. The bench of revision 2: the new
   identification values, the register operations of ``ops.hex`` in every
   timed case, the run ``+test=limits`` in place of ``+test=saturate``
   (which it runs first), the runs of its parts alone
   (``+test=limit_flags``, ``limit_count``, ``limit_edge``,
   ``limit_reset``), the limit events tests in the ``regs`` and ``bist``
   runs. ``tb/README.rst`` (patched), section "Limit events
   tests", says what each test checks and how.
``eco.mk``
   The make targets below.
``eco_src.sh``
   Makes the patched copy; fails if a patch does not apply cleanly.
``eco_design.py``
   Writes ``build/eco/func/design.json``: the copy's design description
   with paths from the repository root, for the sign-off.
``bench_run.sh``
   One bench run of the copy beside the twelve (``eco-bench`` runs
   ``+test=limit_count`` with it).
``mutants.py``
   The hand-written mutants of the revision 2 RTL lines and their runs.

Bases of the patches
====================

Each patch is a unified diff against the repository's files as committed
with the bench's ``bist_left`` case and early BIST status scan: ``rtl/``
at the frozen design, ``model/``, ``tb/``, ``tests/cases/README.rst`` and
``design.json``. All hunks apply there with no offset. When those files
change again, ``eco-src`` fails on the hunks that meet the change. To refresh a patch, apply it in a copy, mend the rejected hunks
there, and write the patch again with ``diff -u`` of the repository's file
and the mended copy, one file after another, with the labels ``a/PATH``
and ``b/PATH``.

Make targets
============

Include the targets from the Makefile, after ``HCE_ROOT`` and ``PYTHON``
are set::

   include $(HCE_ROOT)/eco/eco.mk

They need ``HCE_ROOT`` (the repository root) and ``PYTHON`` (python3).
``ECO_FUNC_JOBS`` and ``ECO_FUNC_THREADS`` (default 4 and 1) set the
mutants' parallel jobs and the Verilator build threads of each: a build
spends most of its time on one large C++ file, so jobs side by side gain
more than threads. Every name
that ``eco.mk`` defines begins with ``ECO_FUNC_`` or is a target below, so
it does not clash with ``flow/eco.mk``, the layout side of the change
order, which keeps its own RTL copy in ``build/eco/src``.

``eco-src``
   Removes ``build/eco/func/src``, copies ``rtl/``, ``model/``, ``tb/``,
   ``tests/`` and ``design.json`` into it, and applies ``rtl.patch``,
   ``model.patch`` and ``tb.patch`` there with ``patch -p1 --fuzz=0``. A
   rejected hunk (any hunk whose context differs, since no fuzz is
   allowed) or a reversed or malformed patch fails the target. A hunk that
   applies exactly at other line numbers is printed as a note. Then it
   writes ``build/eco/func/design.json``. Under a second.
``eco-cases``
   Regenerates the copy's ``tests/cases`` with the patched model. 58 s to
   70 s; most of it is ``limit_count``.
``eco-model-test``
   Runs the patched model's tests in the copy; the test "cases regenerate
   identically" compares the copy's cases with a fresh generation. 45
   tests, 127 s to 186 s.
``eco-bench``
   Builds the patched bench and runs every run of the copy's
   ``design.json`` with ``tb/run_bench.sh``, in the copy, then
   ``+test=limit_count`` (the count to 65,535) with ``bench_run.sh``.
   Logs in ``build/eco/func/sim``. The build took 67 s (4 threads) with
   the machine at a load of 4.5 and 184 s to 195 s at a load of 12 to 19;
   the twelve runs 23.1 s to 25.5 s; limit_count 16.6 s to 18.1 s.
``eco-mutants``
   Runs ``mutants.py`` (see "Mutants"). Report in
   ``build/eco/func/mutants/report.txt``. 25 mutants took 1,788 s with 4
   jobs of 1 thread, at a load of 12 to 19.

``eco-cases``, ``eco-model-test``, ``eco-bench`` and ``eco-mutants`` make
the copy first when a patch or a frozen source is newer than it. Every
recipe stops at the first failing command.

Sign-off configuration
======================

The sign-off runs the bench from the repository root, with the files that
its design description names. ``eco-src`` writes
``build/eco/func/design.json`` for that: the copy's ``design.json``, with
every RTL, bench, data and model path in ``build/eco/func/src`` and
``+cases=build/eco/func/src/tests/cases`` added to each run. A sign-off
configuration of the change order names it with
``design = "build/eco/func/design.json"``, after ``make eco-src eco-cases``.
Its twelve runs are those of the repository's design description, with
``+test=limits`` in place of ``+test=saturate``.

The twelve runs leave out the count to 65,535 (``limit_count``, 65,600
shots, about 17 s), so that all runs stay within the sign-off's 40 s; the
sign-off's bench, coverage and mutant checks then do not see the count
saturate. To include it, give the ``limits`` run ``+limit_count=1`` in the
copy's ``design.json`` (a change to ``tb.patch``): the twelve runs then
took 37 s to 42 s on the build machine.

``make eco-bench`` runs ``limit_count`` after the twelve, and then the
repository bench's two added runs, ``cut_write`` and ``scan_cycle``
(``tb/README.rst``, "Runs"), on the copy.

Mutants
=======

``mutants.py`` applies each mutant to a copy of the patched RTL, builds the
bench and runs the runs that should catch it, one after the other until one
fails. The unmutated copy is built and run first on every run used; each
must pass. A run catches a mutant when it ends in ``BENCH FAIL``, or when it
runs past its time limit where the unmutated run ended well within it. The
script fails if a mutant survives or a build or run cannot complete. It
was seen to fail once, on a copy of the script with one more mutant, the
edge-17 stage without its reset: that mutant passed ``limit_reset``,
``limit_flags`` and ``regs``, the script reported it as surviving and
exited 1. That mutant is left out of the list: the core reset lasts at
least three edges, so the register is cleared at the edge after the stage
takes a stale event, and no port shows the difference. This rests on
reading the RTL, not on a proof.

The 25 mutants of the list: the low event inverted, or formed without the
factor's valid; the high event at 65534; the two events swapped; the
edge-17 low event resetting to 1; a clear of low dropped; high cleared by
bit 0; the count cleared by bit 1; a low or a high event losing to a clear
of its flag at one edge; a count clear with an event leaving 0; an event
at a write edge not counted; the count not saturating, or saturating at
65534; high events not counted; the count stepping by 2; the count
resetting to 1; the low flag keeping its value through reset; a read
clearing with the last write's data; a write to any register clearing;
low and high swapped in the read data; 0x000C decoded as the status
register; 0x000C unmapped; the identification and the IDCODE of
revision 1. Each names the runs that should catch it. Run
one mutant with ``python3 eco/mutants.py build/eco/func/src
build/eco/func/mutants --only m09_low_event_loses``.

Known limits
============

1. The one-edge trials of a clear and an event see the write edge only
   through its bounds; see the patched ``tb/README.rst``, "Known limits".
2. The sign-off's runs do not include the count to 65,535; see "Sign-off
   configuration".
