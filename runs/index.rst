====
Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV derates and 27 ps setup uncertainty. Before the clock tree it is taken with ideal clocks and placement-estimated wires. Cell counts leave out taps and the four SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - :doc:`place-1 <place-1>`
     - ``a7e9bc6``
     - detailed placement
     - +2.2
     - 0
     - +31.4
     - not routed
     - not routed
     - 56,743
     - 7,405
   * - :doc:`route-1 <route-1>`
     - ``4854143``
     - sign-off (FAIL: rtl, electrical, record)
     - +26.5
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 61,339
     - 7,878
   * - :doc:`route-2 <route-2>`
     - ``4854143``
     - sign-off (FAIL: rtl)
     - +14.0
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 66,116
     - 8,229
   * - :doc:`route-3 <route-3>`
     - ``e7177ca``
     - sign-off (FAIL: clocks, electrical)
     - +20.3
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 67,790
     - 8,428
   * - :doc:`route-4 <route-4>`
     - ``e7177ca``
     - sign-off (PASS), release 1.0
     - +23.6
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 68,072
     - 8,449
   * - :doc:`route-5 <route-5>`
     - ``e7177ca``
     - ECO route (stopped, DRT-1231), first release 1.1 run
     - +27.1 (ECO)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 61,111
     - 7,946
   * - :doc:`route-6 <route-6>`
     - ``e7177ca``
     - sign-off (PASS), release 1.1
     - +20.6
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 61,179
     - 7,956
   * - :doc:`route-5 control <route-6>`
     - ``e7177ca``
     - sign-off (FAIL: electrical), route-5's flow with the full ECO reroute
     - +24.3
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 61,111
     - 7,946
   * - :doc:`route-7 <route-7>`
     - ``e7177ca`` with ``eco/eco1/rtl.patch``
     - sign-off of ``hdrp_eco1`` (PASS) in the working checkout, first release 1.2 run
     - +22.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 61,188
     - 7,957
   * - :doc:`route-8 <route-8>`
     - ``e7177ca`` with ``eco/eco1/rtl.patch``
     - sign-off of ``hdrp`` and ``hdrp_eco1`` (PASS) from one ``make signoff`` on a clean checkout, release 1.2
     - +22.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 61,188
     - 7,957
   * - :doc:`route-9 <route-9>`
     - ``e7177ca`` with ``eco/eco1/rtl.patch``
     - sign-off of ``hdrp_1250`` (PASS) in the working checkout, first pass of the 1.25 GHz grade
     - +12.2
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 62,256
     - 8,065
   * - :doc:`route-10 <route-10>`
     - ``e7177ca`` with ``eco/eco1/rtl.patch``
     - sign-off of ``hdrp``, ``hdrp_eco1`` and ``hdrp_1250`` (PASS) from one ``make signoff`` on a clean checkout, release 1.3; figures of the grade
     - +12.2
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 62,256
     - 8,065
