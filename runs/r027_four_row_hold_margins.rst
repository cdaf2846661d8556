R027 Four-row derivative: wider hold and setup margins, not kept
================================================================

To keep the hold buffers for the macros' write data off the window sums, the
hold pass must keep more setup slack than the 78.5 ps that the setup repair
leaves them after the tree. This attempt raised the hold pass's setup margin
to 100 ps and, for the port paths that lost 9 ps to extraction in R026, the
hold margin to 20 ps. Everything else is R026's.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3067 hold buffers.          (tree, +2.6% area)
   (global route) [INFO RSZ-0032] Inserted 36 hold buffers.  ... Inserted 2 ...  ... Inserted 424 ...
   FAIL: ff: g_row[2].u_row.g_bank[3].u_bank.u_macro/rclk is 24.7 ps ahead of the mean flop, under 25
   CLOCK ff macro pins 32 advance min 24.7 max 34.7 slew 20.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - R026
     - R027
   * - Setup at SS (sign-off)
     - +111.4 ps
     - +133.3 ps
   * - Hold at FF (sign-off)
     - +5.9 ps
     - +14.1 ps
   * - Worst setup paths of the 20 worst endpoints passing a hold buffer
     - 8
     - 5
   * - Hold buffers inserted
     - 1,572
     - 3,529
   * - Macro clock lead at FF, least
     - 25.2 ps
     - 24.7 ps, under the floor

The wider margins did what they were meant to: hold at FF rose to +14.1 ps,
setup to +133.3 ps, and only five of the twenty worst setup paths pass a
hold buffer. But the hold pass put in 1,957 more buffers, most of them on the
shift paths and macro inputs that it could no longer serve from a shared
driver, and the macro clock lead of row 2 fell 0.3 ps under the floor of
25 ps at FF. The clock tree and its trim are the same as in R026, so the
lead moved with the placement and routing of the extra buffers, within the
up to 5 ps that a row's lead moves from the trim's estimate to extraction.
The run was checked with sign-off's timing, clock and parasitics groups
only. Its settings were not kept, and the derivative is R026's layout.
