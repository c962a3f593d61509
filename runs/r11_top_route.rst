r11_top_route: bpr_top clock tree and global route, first attempts
===================================================================

The top's first clock tree used a buffer distance of 160 um
(``-distance_between_buffers``) with clusters of 8.
Its setup repair stopped at -1.325 ns at slow, on the recovery of the ADC
capture flops from the ``sclk`` reset release::

  Startpoint: u_rst_sclk.u_release.stage2$_DFF_PN0_
  Endpoint: u_front.capture_rev$_DFF_NP0_ (recovery check against rising-edge clock sclk')
    3.09 ^ u_rst_sclk.u_release.stage2$_DFF_PN0_/CLK
    3.56 ^ _22621_/X (sg13g2_or2_2)
    3.68 ^ load_slew43817/X (sg13g2_buf_8)
    ...  (32 more buffers in a row)
    7.57 ^ u_front.capture_rev$_DFF_NP0_/RESET_B
   -1.33   slack (VIOLATED)

Two faults stood behind it.
The tree took 26 to 32 levels, most of them small inverters behind the
controller's mux, and reached the registers at 2.63 to 3.14 ns at slow.
The reset release reached its loads through a chain of 862 buffers, which
the placement's slew repair had grown along the loads, and arrived 3.5 ns
after its flop at the half-cycle capture flops.
``scan_en`` had a chain of the same kind (817 buffers).

The stage now drops the buffer distance, and takes out every buffer tree of
32 buffers or more and plans it anew before the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - after the fixes
   * - ``sclk`` tree levels
     - 26 to 32
     - 8 to 14
   * - ``sclk`` arrival at slow, 5% derates (ns)
     - 2.632 to 3.136
     - 1.608 to 1.960
   * - reset release at ``capture_rev`` (ns)
     - 8.95
     - 5.41
   * - worst setup slack after repair, slow (ns)
     - -1.325
     - 0.932

The controllers' own flops came out inside the window with no branch of
their own: ``u_occ_sclk.pulse`` at 1.758 to 1.944 ns at slow, against 1.608
to 1.960 ns for the whole tree.

The first global route cut Metal2 by 0.65, Metal3 by 0.5 and the layers
above by 0.15, and ended with overflow::

  [INFO GRT-9010] 1087 gcell edges exceed the adjusted capacity by 2643 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (0.0, 216.0) (28.8, 244.8) um: 133% of what detailed routing can fill

The tightest area is the 10 um strip between the die's west edge and the tap
pair, through which the scan chains turn between their 50 um bands.
Cuts of 0.3 and 0.2 still left 888 to 1,230 tracks.
With the capacity as drawn the route ended with no overflow, and the
detailed route closed with 0 violations in 31 s.
The stage keeps the capacity as drawn.
