Trial through clock tree and global routing
===========================================

To see the later stages early, we took place-1's database through the stock clock tree, global
routing and part of detailed routing while the placement settings were still being worked on. The
detector region was removed from the copy, because the stock clock tree's legalization failed in
it (DPL-0036). Timing repair after the tree was skipped, since a first attempt spent its time on
the scan output ports.

Clock tree
----------

The stock tree with BUFx24 buffers gave far too much insertion delay and skew for a 1,111 ps clock:

::

   Clock core_clk
    968.13 source latency u_whiten/out_valid$_SDFF_PP0_/CLK ^
   -266.37 target latency u_noise_estimator/u_control_gate.u_icg/CLK ^
     33.00 clock uncertainty
   --------------
    734.76 setup skew

The worst setup path after global routing missed by 844 ps, mostly from that skew (launch clock
963 ps, capture clock 721 ps), and hold missed by up to 963 ps on scan shift paths between
neighbouring flops of the estimator's sample store. The tree therefore has to be built for the
gated structure: balanced levels under the 267 clock gates, smaller buffers, the clock wire
resistance of M5, and the SRAM clock pins on the register tree.

Global routing
--------------

Global routing had no overflow and left plenty of room, so the floorplan is not congested:

::

   M2   405710   174094   42.91%   0 / 0 / 0
   M3   569814   265514   46.60%   0 / 0 / 0
   M4   434599   133908   30.81%   0 / 0 / 0
   M5   457622   104241   22.78%   0 / 0 / 0
   M6   349550    51485   14.73%   0 / 0 / 0
   M7   340115    29883    8.79%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 544169 um

Detailed routing
----------------

The first iteration of detailed routing reached 30% with 10,688 violations after 8.6 minutes and
then printed no progress for ten minutes. We stopped it, since the database had neither the final
placement nor a usable clock tree, and the machine was needed for the next placement. No DRC count
of a finished route exists yet.
