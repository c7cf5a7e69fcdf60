Final design: stochastic rounding
=================================

The final design rounds the bit that the bank drops when it renormalizes a block right by one (L = 0 and
E < 511). With the update's ROUND bit set, each lane adds the dropped bit back when its own pseudo-random bit is
one, and with ROUND clear the bank behaves exactly as the base design. The rule, the LFSR and its seeding are
given in ``doc/interface.rst``, section "Stochastic rounding (final design)". The base RTL in ``rtl/`` is left
as it is. The change is kept as ``stochastic_rounding/rtl.patch``, and make applies it to a copy under
``build/final``.

Bank changes
------------

The patch touches only the bank. It adds ``acc_bank_lfsr`` and changes ``acc_bank``, ``acc_bank_ingress``,
``acc_bank_control`` and ``acc_bank_lane``. The top already routes ``upd_round``, ``sr_seed`` and
``sr_seed_load`` to every bank, so no port changes.

``upd_round`` is captured with the rest of the update command at the west edge and follows the row down the
pipeline to loop stage 2 (cycle 5). There every lane reads its random bit r (bit 0 of its LFSR), and every LFSR
steps on the same edge that registers the sums. Every update in stage 2 is written in cycle 7, and a core reset
clears the pipeline and the LFSRs together, so this is the same count as stepping on the write. The lane forms
the rounding carry ``round_low`` = ROUND and r and t[0] in stage 2. It also forms ``round_high``, the carry into
the upper half of t >> 1, which is ``round_low`` with t[14:1] all ones at W = 28. Both are registered beside the
sum. Stage 3 then increments the two halves of t >> 1 separately, and ``norm_right`` selects the
rounded value as it selected the truncated one before. The left shift and the saturation case are unchanged.
We split the increment because the flow's mapping turns a whole-width increment into a ripple chain of about
14 gates, which became the longest path of stage 3.

The specification holds the rounded lane at 2^(W-1) - 1. Both operands of a lane sum are W-bit values, so t is
at most 2^W - 2. The largest odd sum is 2^W - 3, whose rounded half is exactly 2^(W-1) - 1, so no clamp is built.

``sr_seed_load`` is registered at the west edge and ``sr_seed`` is captured with it, because the seed fans out to
512 LFSR flops across the bank. A lane's LFSR loads (seed XOR K(i)) OR 1 at the end of the cycle after the pulse
reaches the bank port, and a load in the cycle of a step wins. An update that was at the bank port three or more
cycles before the pulse rounds with the old sequence, and a later one rounds with the new seed. After a core reset
each LFSR holds K(i) OR 1.

.. list-table:: Registers added to each bank
   :header-rows: 1

   * - Register
     - Module
     - Cycle
     - Clock
   * - ``unpack_round``
     - ``acc_bank_ingress``
     - 2
     - gated by ``upd_valid``
   * - ``seed_load``
     - ``acc_bank_ingress``
     - after the pulse
     - free-running, reset
   * - ``seed[31:0]``
     - ``acc_bank_ingress``
     - after the pulse
     - gated by ``sr_seed_load``
   * - ``align_round``, ``shift_round``, ``add_round``
     - ``acc_bank_control``
     - 3 to 5
     - the row pipeline's gates
   * - ``state[31:0]``, one per lane
     - ``acc_bank_lfsr``
     - 5 (step)
     - gated by step, load or reset
   * - ``norm_round_low``, ``norm_round_high``, one each per lane
     - ``acc_bank_lane``
     - 6
     - gated with ``norm_sum``

Bit 0 of ``seed`` is never read, because the OR with 1 fixes it, so synthesis removes that flop.

Testbench
---------

The base testbench truncates every right shift, while its ``arm_tile`` writes a random ROUND bit into
TILE_FORMAT. ``stochastic_rounding/tb.patch`` is applied to a copy of ``tb/`` beside the RTL copy. It adds a
model of the lane LFSRs and of the rounding rule, keeps ROUND clear in ``vectors`` because its file was made
with truncation, and opens the ``formats`` run with the rounding steps. These rows force the one-bit right shift
in every format, with ROUND set and clear, from the reset sequence, across seed loads and after a core reset.
The copy's ``tb/README.rst`` describes the steps and their pass rules.

The final testbench keeps the base's twelve runs, because sign-off accepts no more. ``formats`` hosts the
rounding steps since it already checks the conversion of every format, and it is one of the shortest runs.

Building the final design
-------------------------

``eco.mk`` is included from the top Makefile, or used beside it with ``make -f Makefile -f eco/eco.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``final-rtl``
     - ``build/final/rtl``, a copy of ``rtl/`` with the patch applied, and ``build/final/design.json`` and
       ``build/final/designs/acc_bank.json``, whose RTL paths point into the copy
   * - ``final-synth``
     - ``build/final/acc_bank/synth.v`` from ``flow/synth.tcl`` with the settings of the base bank, and its cell
       count from ``scripts/cell_counts.py``
   * - ``final-bench``
     - ``build/final/kingman_acc.toml``, which includes ``signoff/kingman_acc.limits.toml`` and names the patched
       design, and a sign-off run of the design and bench groups into ``build/final/so_bench``

The copy is redone whenever the content of ``rtl/``, the design files, the patch or ``final_design.py`` changes.
A stamp from ``scripts/stamp.py`` records their hashes, so file dates play no part. ``final_design.py`` rewrites a
design JSON for the copy and adds the modules that the patch creates. It leaves the macro models in
``rtl/macros``, so that ``scripts/design_files.py`` still keeps them out of synthesis. Synthesis reruns when the
patched files or the flow scripts change, as in the Makefile's own rule.

Results
-------

Both banks were synthesized with ``flow/synth.tcl`` at ``PERIOD_PS`` = 1250 and counted with
``scripts/cell_counts.py``. The base figure comes from ``make cell-counts`` and the final one from
``make -f Makefile -f eco/eco.mk final-synth``.

.. list-table:: ``acc_bank`` cells after synthesis
   :header-rows: 1

   * - Design
     - Logic
     - Flops
     - Clock gates
     - Buffers
     - Total
   * - base
     - 25,755
     - 4,667
     - 134
     - 3,026
     - 33,584
   * - final
     - 27,839
     - 5,247
     - 151
     - 3,077
     - 36,316

The final bank has 2,732 more cells (8.1%). The 580 new flops are the 16 LFSRs (512), the seed and its load bit
(32), the ROUND pipeline (4) and the two carries of each lane (32). The 17 new clock gates are one for each LFSR
and one for the seed.

The top-level testbench was run on the patched RTL and testbench with ``make final-bench FINAL_JOBS=1``. The
design group passes with 12 runs, and all 12 runs of the bench pass in about 14 s of simulation together. The
rounding steps in ``formats`` compare 230 lines with ROUND set and 54 with ROUND clear. To see that they catch a
lane that ignores its random bit, we built a copy of the patched RTL with ``round_low`` = ROUND and t[0] and ran
``formats`` alone on it. All 230 lines with ROUND set differed, the 54 with ROUND clear matched, and the run
ended with ``BENCH FAIL`` on 231 checks.

``verilator --lint-only -Wall`` was run on the file list of ``designs/acc_bank.json`` and on that of
``build/final/designs/acc_bank.json``, with ``rtl/macros/fakeregfile_128x64.sv`` and
``tests/four_state/icg_cell.v`` as models. The final bank loses the three UNUSEDSIGNAL warnings of ``upd_round``,
``sr_seed`` and ``sr_seed_load`` and gains one SYNCASYNCNET on ``sr_seed_load``. That model's latch lists its
enable in a sensitivity list, so Verilator flags every gate enable that also feeds a flop, as it does for
``upd_valid`` and ``drn_valid`` in the base. With an ``always_latch`` model of the clock gate the SYNCASYNCNET
warning does not appear, and the three UNUSEDSIGNAL warnings are the only difference. The top's file list gives
the same differences.

Top relink of run F14
---------------------

``top_relink/relink.tcl`` reads the top's routed DEF again with the partitions' LEF views as they stand in
``build/`` and writes ``13_relinked.odb``. Run F14 laid the top out up to its first route on views of the bank's
first route, and sign-off compares the bank abstract held in the top's database with the final LEF. It was run
once, on run F14's top on a checkout of commit c9c0a1a, and ``reroute.tcl`` below starts from its result
(``runs/f14_fourteenth_pass.rst``). It is not part of the build or of CI: a rebuild with
make lays the top out on the final views from its floorplan and does not need it.

``top_relink/reroute.tcl`` takes the wires off the nets named in ``NETS`` of ``13_relinked.odb``, gives every
net route guides again by global route and runs detailed route with the other wires kept, writing
``13_rerouted.odb`` and ``13_rerouted.def``. In run F14 it routed ``net1728`` again, which sign-off's routing
check had found 3 nm beside ``u_bank2``'s final obstruction, and the top's ``signoff run`` reads the result with
``-D stage=13_rerouted`` and the GDS merged from that DEF.
