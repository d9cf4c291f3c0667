P3: macros turned so that the read port faces the logic
=======================================================

P1 and P2 turned every macro so that its port 0 edge (din0, dout0 and most
address pins) faced the logic band, and the read port's data (dout1) faced the
core edge. The RTL reads every macro through port 1: the weight, coefficient
and history taps all come from read_data1, and port 0 carries the weight
write-back, the history writes and the host. P3 mirrors every macro, so the
northern ones are MX and the southern ones R0, and the dout1 edge of all eight
faces the band. The floorplan check now holds the dout1 edge to the band.

The read data arrives after the falling edge, so the path from a dout pin to
the wrapper's read register has half a period. The worst slack of the paths
through each pin group at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Pin group, worst macro
     - P2, port 0 facing the band (ns)
     - P3, dout1 facing the band (ns)
   * - dout1 (datapath reads)
     - +4.193
     - +4.487
   * - dout0 (host reads, history)
     - +4.287
     - +3.869
   * - din0 (write-back and writes)
     - +6.710
     - +7.323
   * - clk_dsp WNS, func mode
     - +0.886
     - +0.946

Every pin group keeps more than 3.8 ns, so the choice follows the data flow
rather than slack. The equivalence check, the floorplan check and the early
sign-off run passed on P3's layout, with the same RTL copy as P2.

Not checked
-----------

The read registers are not fenced beside their macros. After the clock tree,
the SRAM clock latency against that of the read registers decides these
half-period paths, and they should be looked at again then.
