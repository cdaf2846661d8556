R007 Slew repair behind scan_mode, and the pin edge of row 4 bank 2
===================================================================

Run R006 missed the slew limit of 320 ps at SS on the two loads of an
inverter behind `scan_mode` (334.1 and 320.3 ps). The flow's constraints held
`scan_mode` at 0 by case analysis, and slew repair passes over a constant net.
With `scan_mode` left free in the flow (and every path from it false there,
since it is static), the flow put an input buffer and a slew buffer on it, and
the full sign-off passed electrical (13 of 13) and slack (45 of 45).

The same change moved the placement after the clock tree, and the router then
left shorts between signal wires and VDD on M4 at the pin edge of
`g_row[4].u_row.g_bank[2].u_bank.u_macro` (x = 159.258 um):

.. code-block:: text

   seed 2  FAIL routing  rules/Short/M4: 8, rules/Metal_Spacing/M4: 10, EOL M4: 1
                         VDD to _09489_ on M4 at 159.258 3.372 um ...
           FAIL lvs      2 shorts: VDD to _09489_ to _09505_ to _09521_, VSS to net1201 to net1887
   seed 3  FAIL routing  5 shorts: VDD to _09505_ on M4 at 159.258 5.676 um ...
                         router: 25 violations are left after 6 rounds; move what is
                         fixed at the places above (obstructions, straps, pins)

The same pin edge had already left three violations with seed 1 in the run
that chose seed 2 for R006. It is the one macro edge where the column shift of
commit ee1e63a does not give every pin a clean access, so a clean route there
depends on the seed. The change was therefore taken back, and the base stays
at R006's layout with the two slew misses listed as pending. The next step is
to give that pin edge room (a wider halo or a moved column for that tile) and
then free `scan_mode` in the flow again.
