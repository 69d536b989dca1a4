Hand-off views of run views-dev
===============================

The hand-off views were built by ``make views FLOW_RUN=views-dev`` at commit
3a6ed1c from the routed layout in ``build/flow/views-dev``, a copy of the
signed-off layout of flow run ``main``, and held against that layout by
``make views-check``. The copy carries no record of the commit that built it.
Because make would otherwise rebuild the copied run from the netlist,
``make views`` was given ``-o`` with the full path of ``6_final.gds``. Each
step ran on at most four threads. Building the views took 45 s, the checks
48 s and the planted faults 54 s.

SDC views
---------

Up to this run the SDC views were copies of the mode constraints, which
source the sign-off command's helper and take every port delay from the mean
clock arrival of the built tree. A chip's timing run can read neither. Each
SDC view is now written by OpenROAD from the routed DEF and SPEF at the slow
corner (``scripts/view_sdc.tcl``). Every delay that counts from a reference
register is turned into a number: an input delay gains the clock arrival at
that register, and an output delay loses it. The timer applies the late
arrival to max delays and the early one to min delays, so the view does the
same. The first lines of each view name the flow run, the commit and the
corner:

.. code-block:: text

   # func mode of mbe, written by scripts/view_sdc.tcl from the routed layout
   # of flow run views-dev at commit 3a6ed1c, slow corner
   #   clk min 2.5133 ns at u_pass0.u_norm_key.result[3]$_DFF_P_/CLK
   #   clk max 2.7778 ns at u_pass0.u_norm_key.result[3]$_DFF_P_/CLK
   #   ctl_clk min 1.7309 ns at u_regs.g_transform[2].transform_value[0]$_DFF_PP0_/CLK
   #   ctl_clk max 1.9131 ns at u_regs.g_transform[2].transform_value[0]$_DFF_PP0_/CLK
   set_input_delay 6.7778 -clock [get_clocks {clk}] -max -add_delay [get_ports {m_axis_tready}]

On the routed layout the views gave the same port slack as the mode
constraints, within 0.1 ps in both modes.

Checks
------

``make views-check`` runs ``scripts/views_check.py``. Each timing session
runs in OpenROAD on one thread.

.. list-table::
   :header-rows: 1

   * - check
     - compared with
     - result
   * - LEF pins
     - ``flow/pin_order.txt``: 170 north pins west to east, 22 west pins
       south to north
     - all 192 pins present, on their edge and in order. VDD and VSS each
       have 41 TopMetal1 shapes, and Metal1 to TopMetal1 are blocked
   * - SDC views
     - the mode constraints on the routed layout, slow corner
     - largest difference 0.0000 ns (func) and 0.0001 ns (shift)
   * - Liberty views
     - the routed layout with its SPEF and the func constraints
     - largest difference 0.0055 ns (slow) and 0.0041 ns (fast)
   * - netlist
     - the kit's LEF and Liberty views, the LEF view's pins
     - 39,652 instances linked, none without a Liberty cell, 192 ports
   * - GDS
     - the LEF view's outline
     - one top cell ``mbe``, outline 3079.68 x 1553.58 um, four instances
       of each SRAM with its layout merged

In the Liberty check, one session reads only the technology LEF, the LEF
view, the Liberty view and the func SDC view, with a top level generated from
the LEF view's pins. The kit's cell library is read as well, because the SDC
drives the inputs with ``sg13g2_buf_2``. The reference session reads the
routed DEF and SPEF with ``constraints/mbe_func.sdc``. At the fast corner
both sessions use the fast libraries, and the SDC is resolved at that corner
by the same script. The tolerance of 0.05 ns equals the hold uncertainty of
the specification and is half of one percent of the core period. A model
error below it leaves a chip's boundary timing inside the margin that the
specification already reserves. The errors seen are about a tenth of that.
They come from interpolation in the model's tables and from the model
folding each pin's paths and clock tree into one arc.

Worst slack of each interface in ns, from its inputs and to its outputs:

.. list-table::
   :header-rows: 1

   * - ports
     - slow, block
     - slow, views
     - fast, block
     - fast, views
   * - ``s_axis_*`` inputs, setup / hold
     - 3.4073 / 0.2851
     - 3.4089 / 0.2821
     - 4.4828 / 0.0864
     - 4.4841 / 0.0843
   * - ``s_axis_tready``, setup / hold
     - 4.1010 / 0.9229
     - 4.0956 / 0.9253
     - 4.7455 / 0.3565
     - 4.7421 / 0.3583
   * - ``m_axis_tready``, setup / hold
     - 3.9232 / 0.6482
     - 3.9257 / 0.6454
     - 4.9701 / 0.2345
     - 4.9720 / 0.2324
   * - ``m_axis_*`` outputs, setup / hold
     - 4.6033 / 0.6638
     - 4.5987 / 0.6650
     - 5.2398 / 0.2414
     - 5.2371 / 0.2435
   * - ``s_axil_*`` inputs, setup / hold
     - 5.3683 / 0.3586
     - 5.3628 / 0.3562
     - 7.1433 / 0.1255
     - 7.1392 / 0.1240
   * - ``s_axil_*`` outputs, setup / hold
     - 7.3665 / 0.4099
     - 7.3642 / 0.4121
     - 7.9733 / 0.1411
     - 7.9721 / 0.1424

Planted faults
--------------

``make views-check-bad`` plants one fault or more for each check and requires
the FAIL lines below. Every check failed on its bad input:

.. code-block:: text

   FAIL lef/order/north: 169 pins, out of order ['s_axis_tdata[0] at 267.36', 's_axis_tdata[1] at 257.28']
   FAIL lef/side/west: 22 pins, 1 elsewhere ['rst_n on east']
   FAIL lef/pins: 192 listed pins, missing ['m_axis_tready']
   FAIL sdc/func/standalone: holds ['a path', 'a source command', 'the arrival helper']
   FAIL sdc/func/slow: largest difference 0.2000 ns, tolerance 0.001 ns
   FAIL liberty/func/fast: largest difference 2.1723 ns, tolerance 0.05 ns
   FAIL netlist/link: exit 1, 3 errors or warnings [... module sg13g2_buf_3 not found ...]
   FAIL netlist/ports: module mbe, 192 ports, missing ['scan_en'], not in the LEF view ['scan_enable']
   FAIL gds/RM_IHPSG13_1P_512x64_c2_bm_bist: 4 instances, layout missing or empty

The LEF had two north pins swapped, ``rst_n`` moved to the east edge and
``m_axis_tready`` removed. The SDC faults were the unresolved constraints
given as the view, and the ``clk`` max input delays 0.2 ns late. The slow
Liberty view was given as the fast one, which stands for a fast view written
with both corners loaded, where it takes the slow corner's delays. The netlist had one buffer changed to a cell
that the kit lacks, and in a second copy ``scan_en`` renamed. The GDS had one
SRAM cell emptied, as before the merge. In the timing run with the late
delays, the shift view still passed, and the slow Liberty comparison failed
as well (0.1984 ns), because it reads the same func view.

Not checked
-----------

* The SDC views hold the slow corner's clock arrivals. At the fast corner
  ``clk`` arrives at 1.0543 to 1.1653 ns and ``ctl_clk`` at 0.7554 to
  0.8349 ns, so the port delays of the views are 0.98 to 1.61 ns off there. A
  chip run that times the block's ports with these files at the fast corner
  must resolve them again. The check resolves them at the fast corner itself
  and does not judge the views there.
* Only the func mode is compared against the Liberty views. The router's
  final constraints (``6_final.sdc``), from which they are written, hold
  neither the case analysis nor the derates, yet the func comparison agrees
  within 5.5 ps. No Liberty view
  of the shift mode is written.
* The LEF view blocks the whole outline on Metal1 to TopMetal1, over the
  signal and supply pins too. Whether the chip's router and grid reach the
  pins through it is not tried here.
* The GDS is not run through DRC or LVS again. Sign-off did that on the same
  ``6_final.gds``. The SPEF and DEF views are read by the timing sessions
  without errors and are not checked otherwise.
* The netlist is linked with the slow libraries only.
* The path check of the SDC views finds absolute paths only.
