FIFO parity change
==================

The RTL is frozen, so the parity change of the FIFO is kept as a patch
against ``rtl/`` and applied to a copy of it in the build folder. The
behaviour is described in the Bowfell-DSK specification, section FIFO parity.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/dsk_fifo_wr.sv``
     - writes bit 51 of the SRAM word as the parity of bits 50:0, registers
       an enabled read once the FIFO is filled, and checks the parity of the
       SRAM read data in the cycle after the read into ``parity_error``
   * - ``rtl/dsk_lane.sv``
     - adds the ``fifo_filled`` register beside the write pointer, connects
       the SRAM read data and the filled flag to ``dsk_fifo_wr``, and drives
       ``ev_lane_err`` from ``parity_error`` in place of the tie to zero

The ports of ``dsk_lane``, ``dsk_skew`` and ``bowfell_dsk`` stay as they are.
``dsk_fifo_wr`` gains the inputs ``fifo_filled`` and ``sram_rdata`` and the
output ``parity_error``. The read-address loop gains no stage, since the check
hangs off the SRAM read pins beside ``rd_data``.

Build targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-rtl``
     - ``build/eco/rtl/``, a copy of ``rtl/`` with ``eco/rtl.patch``
       applied, and ``build/eco/rtl.applied`` with the checksums of its files
   * - ``make synth-dsk_lane_eco``
     - ``build/dsk_lane_eco/synth.v``, the patched lane partition
       synthesized with the script and constraints of ``build/dsk_lane/``,
       with its cell count beside the frozen one

``eco-rtl`` applies the patch with no fuzz. A hunk whose context has moved
applies at its new place, but a hunk whose context lines have changed stops
the target with the patch output and leaves no ``build/eco/rtl/``. Both
targets rerun only when the content of the patch, the RTL, the synthesis
script or the constraints changes.

What stays frozen
-----------------

``rtl/`` itself is never written. The bench, the reference model and the
layout of the frozen design read ``rtl/`` as before, and the frozen lane
partition in ``build/dsk_lane/`` is still synthesized from it.
