Release 1.1
-----------

These views are release 1.1's: release 1.0's layout with the stop-on-fail option added as a functional
ECO (``runs/13_stop_on_fail_eco.rst``). For the chip:

- The ports, their pin shapes, the outline and the keep-out are release 1.0's, so the abstract places
  and connects as before.
- The netlist, SPEF, Liberty views and power figures are written again from the ECO's layout. The
  block's port timing moves by a few picoseconds at most, since no port register and no clock tree
  buffer changed.
- The register map gains ``STOP_ON_FAIL`` at 0028 and ``STATUS`` bit 7 (stopped). With the option clear
  the block behaves as release 1.0, except that 0028 answers OKAY instead of DECERR.
- The masks that change are the layers listed below (``make eco_masks``). The ECO added cells, so base
  layers change as well as metal.
