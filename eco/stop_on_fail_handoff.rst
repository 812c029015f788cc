Release 1.1
-----------

These views are release 1.1's: release 1.0's layout with the stop-on-fail option added as a functional
ECO (``runs/13_stop_on_fail_eco.rst``). For the chip:

- The ports, their pin shapes, the outline and the keep-out are release 1.0's, so the abstract places
  and connects as before.
- The LEF abstract is the same file, byte for byte, as release 1.0's.
- The netlist, SPEF, Liberty views, constraints and power figures are written again from the ECO's
  layout. The Liberty views keep every arc of release 1.0's, and the values of arcs whose tables have
  the same shape moved by at most 23 ps at the slow corner, 12 ps at typical and 7 ps at fast in the
  functional views (the setup of ``s_axi_awaddr[9]``), and by at most 28 ps in the shift views (the
  minimum period of ``aclk``).
- The register map gains ``STOP_ON_FAIL`` at 0028 and ``STATUS`` bit 7 (stopped). With the option clear
  the block behaves as release 1.0, except that 0028 answers OKAY instead of DECERR.
- The masks that change are the layers listed below (``make eco_masks``). The ECO added cells, so base
  layers change as well as metal.
