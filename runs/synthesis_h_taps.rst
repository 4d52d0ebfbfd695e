Synthesis: cell count and H_TAPS
================================

The first synthesis of the full RTL (commit ``ded77e5``, ``make synth``,
Yosys with ``abc -D 10000`` on the slow-corner library) gave 35,720 cells at
the planned ``H_TAPS`` = 4, 15% over the planned 31,000. The horizontal
decimator is the only unit whose size follows a parameter, so we synthesized
the same RTL at the other accepted tap counts (``make synth H_TAPS=N
BUILD=build/tapsN``) and took the one that comes nearest 31,000.

.. list-table::
   :header-rows: 1

   * - ``H_TAPS``
     - cells
     - logic cells
   * - 2
     - 33,090
     - 31,677
   * - 3
     - 35,722
     - 34,242
   * - 4
     - 35,720
     - 34,241
   * - 5
     - 36,676
     - 35,171

Three taps cost as much as four because the coefficient word of three taps
keeps 16-bit fields and the unit shares its multipliers in pairs. Six taps
was not synthesized for the whole design; the unit alone (6,771 cells) sits
between four and five, so it cannot come nearer. ``H_TAPS`` = 2 was set in
commit ``7a4a79d``, the cases were regenerated for it, and all twelve bench
runs passed.

The largest units at ``H_TAPS`` = 4 (``make synth-units``, hierarchical
synthesis for the count only): ``u_vscale`` 11,650, ``u_csc`` 10,011,
``u_hscale`` 9,200, ``u_deinterlace`` 3,915. The plan's estimates were 7,000,
4,000 and 5,000 for the first three; their multipliers (10 by 16 bits, about
900 cells each with no full-adder cell in the library) make the difference.
The count after the last RTL change (commit ``9c6c793``) is 33,124.
