RTL check and the names of array registers
==========================================

The sign-off's ``rtl`` check compares the final netlist with the RTL register
by register, pairing flip-flops by name, while ``equiv`` compares it with the
synthesized netlist. On a copy of the routed layout ``layout-1`` (run
``diag-1``) ``equiv`` passed and ``rtl`` failed, although the equivalence
proofs of ``make equivalence`` had found the synthesized and placed netlists equal
to the RTL. The failure was reproduced on the placed layout of flow run ``main``
(run ``rtl-1``, ``--only rtl,equiv -D stage=3_place``), on a copy of the DEF
with the enable-tree nets renamed apart from their buffers:

.. code-block:: text

   fail registers: 3841 of 8375 registers' next states differ from the RTL:
        u_pass0.g_component[0].u_runsum.predecessor_sum[0], ...
   fail macros: 12 of 2280 macro inputs differ from the RTL:
        u_pass1.u_sumstore.g_macro[1].u_sram.u_macro/A_REN, ...
   note: 214 registers of the RTL have no partner: ..., pass1_valid, ...
   note: 164 registers of the final netlist have no partner:
        u_pass0.u_addrgen.r3_offset[1][0], ...

Cause
-----

The check reads the RTL with Yosys and its slang reader. That reader turns
every unpacked array into one vector with the left element at the top, so bit
k of ``logic valid_register [2:10]`` holds element 10 - k, and it makes arrays
that loops index into memories whose words are named ``tail[0]`` and
``tail[1]``. Synthesis named the bits by element instead (``valid_register[2]``
to ``[10]``, ``r3_offset[1][0]``). Where both spellings exist the same name
meant two different flip-flops: the netlist's ``u_pass0.valid_register[2]`` is
the valid bit of stage 2, the RTL's is that of stage 8. The check paired them
by name, so every register that reads a valid bit, a tail select or a pixel
field of those arrays differed. ``logic macro_write [2]`` and ``macro_enable
[2]`` in the running-sum store were paired crosswise in the same way, which is
why A_WEN, A_REN and A_MEN of those SRAMs differed. Where the spellings did
not meet (``r3_offset[1][0]`` against ``r3_offset[27]``) the registers were
left without a partner.

Nothing else was at fault. The register record of synthesis, written for
both netlists, shows all 8,529 flip-flops kept and 483 unread bits removed,
none joined. The 23 registers that reset to 1 hold their complement, because
the kit's only flip-flop with a set is a scan cell that synthesis may not use,
and the reset item of the check proves them. All 176 clock gates and the A_MEN
gating of the SRAM wrappers keep the RTL's names and structure, and the clock
and reset items of the check passed in both runs.

Fix
---

The synthesis script (``tools/synth.tcl``) now names the bits of unpacked
arrays as Yosys's slang reader does, and writes the register record to
``build/synth/reports/registers.txt``. The reference of ``make equivalence``
(``tools/synth.mk``) uses the same names. The configuration needed no
``[[retimed]]`` or ``[[allow]]`` entry. The new netlist keeps the ports and
the file path. The logic changed a little with it (29,138 cells against
29,395), and synthesis still meets the 10 ns clock by its own layout estimate,
with 0.07 ns to spare instead of 0.19 ns.

The old netlist is judged on the placement of flow run ``main`` and the new
one on that of flow run ``rtlcheck``, each with the same command on a copy of
the DEF with the tree nets renamed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtl-1``, before
     - ``rtl-2``, after
   * - registers whose next state differs from the RTL
     - 3,841 of 8,375
     - 0 (8,554 of 8,686 proved)
   * - SRAM inputs that differ from the RTL
     - 12 of 2,280
     - 0 of 2,280
   * - RTL registers without a partner
     - 214
     - 12
   * - netlist registers without a partner
     - 164
     - 0
   * - compare points left to random runs
     - not reached
     - 132 of 28,181, no difference in 64 runs of 20,000 cycles
   * - ``equiv``
     - pass, 8,529 of 8,529 registers
     - pass, 8,529 of 8,529 registers

The 12 RTL registers without a partner are bits 3:0 of ``columns_left`` in
the last three pixel registers of pass 1, which no output needs. The 132
points that rest on random runs are the normalizers' partial sums (70) and
single bits of the pixel, tail-select and scheduler data registers.
``make equivalence`` proves both the synthesized netlist and the placed netlist
with stitched chains equal to the RTL, and it fails on a copy of the netlist
in which the A_WEN pin of one running-sum SRAM is moved to its neighbour's
write register.

Not checked
-----------

Both runs end with a failure of the pending rows ``mbe:rtl:run`` and
``mbe:equiv:run``, because nothing fails under them on the renamed copies.
The rows stand for the final netlist itself, which cannot be read while the
enable-tree buffers share their nets' names, and the figures in the ``rtl``
row are those of ``rtl-1``. The routed layout was not
rebuilt from the new netlist. The floorplan script sizes the outline from the
netlist, so the new netlist gives a die 2.4 um narrower (3,079.68 um against
3,082.08 um).
