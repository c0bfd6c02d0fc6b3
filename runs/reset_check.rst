Four-state reset check
======================

``make reset-check`` runs ``tb/rmsc_reset_check.sv`` in the simulator with
four-state values. Both resets are held low from time zero, every input
but the clocks and resets is idle or unknown, and every output of a domain
is judged from the fourth edge of its own clock, one edge after the
synchronized reset has acted. The resets are released halfway through the
400 pixel cycles, and the outputs are judged after the release too.

On the RTL of this commit the check passes:

.. code-block:: text

   RESET CHECK PASS

To see it fail, a copy of the RTL was changed in two places: the valid
shift register of the input unit lost its reset, and the output port's
valid lost its gate by the reset. The check then stops with the outputs
unknown from the fourth pixel edge:

.. code-block:: text

   unknown output at 4000: m_axis x x x 0Xxx, ring_out x x xx
   ERROR: tb/rmsc_reset_check.sv:87: RESET CHECK FAIL: 25 cycles with an unknown output

Either change alone passed, because each masks the other: the output gate
holds the port low while the reset is asserted, and the valid shift
register is flushed by zeros long before the reset is released. Not
checked: the netlist (this is an RTL run), and inputs other than idle ones.
