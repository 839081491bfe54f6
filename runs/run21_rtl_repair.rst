.. ==========================================================================
.. run21_rtl_repair.rst : runs 21 and 22, the repaired RTL laid out
.. ==========================================================================

==============================================
Runs 21 and 22: the repaired RTL laid out
==============================================

1 The change
============

The RTL changed at 01589e4 and again at 82cdbb8, for four faults against
the interface specification and the requirements (review rows DW-8 and
DW-34 to DW-37):

* The CNP generator's request queue holds eight entries, and a BECN is
  dropped only without a credit (specification, section 10).
* The scrub marks an invalid sender entry expired too (specification,
  section 5.2).
* The full release comes at the lower of XON_THRESHOLD and BUCKET_SIZE
  (specification, section 6.1).
* The core reset begins two clk_core edges after its synchronizer sees
  the pin low, and the register port, which samples the synchronizer on
  clk_axi, accepts no access after the edge at which the core reset
  begins (interface specification, section 6.1).

Both runs are clean checkouts of main with an empty HOME, built with
``make gds`` in a folder of 28 characters, run 21 at 12 threads and run
22 at 14.

2 Run 21 at 01589e4
===================

Synthesis wrote 62,208 cells. The stages then read the following.

.. code-block:: text

   placed: 69297 instances, WNS -1.5 ps, TNS -2.5 ps at SS, 0 unpadded cells
   cts: 81379 instances, 8906 hold buffers, setup WNS -33.8 ps, TNS -2001.0 ps, hold WNS 13.3 ps
   grt: before repair, setup WNS -84.0 ps, hold WNS 1.2 ps
   grt: setup WNS -57.7 ps, TNS -2680.2 ps, hold WNS 18.9 ps

Runs 16 and 18 had read setup -7.2 ps on global routes at the RTL before
the change. The five worst paths of the report on global routes ran from
``u_rst_core.u_sync.q_reg``, the synchronizer's second stage, to the
address pins of bank 1's four macros (-57.7 to -49.1 ps). The reset was
the AND of that stage and the delay stage, behind the test-mode mux, so
the synchronizer's output drove the reset tree through one more gate,
and it drove the outputs that are gated by the reset, which made it a
port register. The clock stage held it, as it holds every port register,
within the spread of the port registers' clocks:

.. code-block:: text

   cts: u_rst_core.u_sync.q_reg -30.3 ps at ss, 2 buffers in front of its clock pin

Its clock then arrived at 450.0 ps at SS against the bank macros' 248 ps.
The sixth path, -43.4 ps, ran from bank 1's S4 cut registers through the
rate clamp to a write-buffer slot. The tree stage had already read
-33.8 ps on that class of path (180 endpoints): the clamp's logic stood
near x = 175 um, and its last four stages, which broadcast the result to
the sixteen slots, took 110 ps to reach ``g_slot[1].row[11]`` at
x = 243 um. The run was stopped in the route stage.

At 82cdbb8 the core reset comes from a register of its own, the second
delay stage, which is set from the first delay stage and the
synchronizer, so the reset tree starts at a register again, as before
the change. The reset therefore ends one edge later, at the third edge
at which the pin is seen high.

3 Run 22 at 82cdbb8
===================

Synthesis wrote 62,693 cells (SHA-256 de2900d8...). A clean checkout of
3c4998f in a 27-character folder, built by ``.ci/run`` with 5 threads,
wrote the same netlist. The clock stage no longer buffers the
synchronizer, and holds the reset register as a port register instead:

.. code-block:: text

   cts: u_rst_core.g_delay.stage[1]_reg -34.4 ps at ss, 2 buffers in front of its clock pin
   cts: clock pin slew on the placement estimate, worst 58.8 ps at g_bank[0].u_bank.g_slot[5].row[109]_reg/CLK, limit 70.0 ps, 0 of 11886 register pins over
   placed: 69365 instances, WNS -3.2 ps, TNS -62.4 ps at SS, 0 unpadded cells
   cts: 82487 instances, 9470 hold buffers, setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -14.8 ps

The hold miss after the tree stage is the input port
``eth_rx_desc_data[11]`` to ``u_e2i.s1_data[11]_reg`` (-14.8 ps at FF on
placement parasitics), and ``eth_rx_desc_data[13]`` reads -3.2 ps. The
repair on global routes repairs hold again.

The global-route stage then stopped at the first move of its setup
repair:

.. code-block:: text

   grt: before repair, setup WNS -72.4 ps, hold WNS -28.7 ps
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -88.992 |   -90331.0 |    -3452.3 |    342 | g_bank\[0\].u_bank.s1_op\[5\]_reg/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (466, 146) usage=65535 limit=3300

The worst path before repair ran from bank 0's op-queue read pointer
``queue_head[0]`` through a chain of five placement buffers, a BUFx2 of
them driving 29 loads in 190 ps, into ``s1_op``. The resizer's move
sequence begins with buffer removal, and a usage of 65535 is most likely an edge
count taken below zero. The stage alone, run again from the same tree
database with 7 threads, stopped on the same line. With buffer removal
left out of the setup repair, and nothing else changed, the same
database read the following at 7 threads, close to run 14's -5.5 ps,
-9.5 ps and +19.9 ps:

.. code-block:: text

   final |       0 |     633 |       90 |      2 |   163 |    +0.0% |   -6.581 |   -89185.7 |       -8.1 |      6 | g_bank\[0\].u_bank.g_slot\[0\].row\[2\]_reg/D
   grt: setup WNS -6.3 ps, TNS -10.2 ps, hold WNS 17.6 ps

2f23220 leaves buffer removal out of the global-route stage's setup
repair. Run 22's folder was moved to 2f23220 and went on from the
global-route stage at 14 threads; its setup repair printed the same
lines as the trial, ended with the same line and wrote the same
database, byte for byte. Global route had no overflow on any layer. The
route stage began at 22:08 UTC, and it was running when this record was
written; a stop ends it.

4 What is not shown
===================

* Neither run was routed in detail. Run 23, a clean checkout of
  69cd092, took the repaired RTL through the routed ECO, sign-off and
  hand-off ("Run 23: release 1.2, a clean checkout of 69cd092, SIGNOFF
  PASS").
* Run 21's worst class after the reset path, bank 1's rate clamp into
  the write-buffer slots (-43.4 ps), follows placement: run 22's setup
  repair on global routes left its six endpoints under -6.6 ps on the
  same class in bank 0. Run 23's routed ECO met every endpoint by 2 ps.
* Why the placement repair builds a chain of five buffers, some of them
  BUFx2 driving 29 to 36 loads, on one select of a bank's op queue, and
  why placement parasitics read setup +15.2 ps where global routes read
  -72.4 ps before repair, were not found.
* The cause of GRT-0228 inside the router was not read, since the
  router's source is not on the machine. The stage without buffer
  removal was run on run 22's tree database only.
