Lane runs
=========

The lane partition ``pcc_lane`` is built by ``make ci-flow`` up to a placed
and repaired layout at the slow corner (SS, 5% derates, 27 ps setup
uncertainty on clk_core, scan flops and the adaptation clock gate in
place, ideal clocks). Each row is one run of the flow on the RTL of that
time. Global placement is the state before timing repair; placed is after
repair and legalization. Routing is not part of these runs, so no DRC count
exists yet; overflow is the placer's final density overflow. The log
excerpts behind the figures are in the ``tools/logs`` folder.

Runs
----

== ======= ========= ========== ========== ========== ======== ====== ========= ========= ======== ===============
#  RTL     synthesis stage      setup WNS  setup TNS  failing  hold   overflow  cell area util     die (um)
                                (ps)       (ps)       ends     (ps)             (um2)
== ======= ========= ========== ========== ========== ======== ====== ========= ========= ======== ===============
1  05:19   medium    placed     -104.2     -44,988    n/a      n/a    n/a       6,079     62.1%    108.9 x 94.5
2  05:41   medium    global     -252.3     -60,693    1,040    4.6    0.10      6,081     59%      111.0 x 96.7
2  05:41   medium    placed     +25.9      0          0        17.6   0.10      6,157     60%      111.0 x 96.7
3  05:41   medium    global     -241.4     -60,586    1,052    4.5    0.10      n/a       n/a      111.0 x 97.2
3  05:41   medium    placed     +18.7      0          0        17.5   0.10      6,157     59.5%    111.0 x 97.2
4  05:41   leak 0.06 global     -256.3     -81,221    1,343    5.4    0.10      6,062     59.3%    111.0 x 96.1
4  05:41   leak 0.06 placed     +13.2      0          0        18.4   0.10      6,149     60.1%    111.0 x 96.1
5  05:41   high      global     -255.2     -83,440    1,327    7.7    0.10      5,864     58.9%    109.3 x 95.0
5  05:41   high      placed     +11.8      0          0        20.7   0.10      5,957     59.9%    109.3 x 95.0
6  06:13   high      global     -251.2     -82,188    1,274    4.4    0.10      5,892     59.0%    109.7 x 95.0
6  06:13   high      placed     +29.8      0          0        16.3   0.10      5,994     60.0%    109.7 x 95.0
== ======= ========= ========== ========== ========== ======== ====== ========= ========= ======== ===============

The RTL column gives the time (UTC) at which the lane RTL was read. Run 1
is the first complete lane RTL; run 2 the RTL with the update stage of the
NLMS engine split; run 3 puts the outline on the top's grid (width in steps
of 0.432 um, height in steps of four rows); run 4 tries a lower price on
leaky cells and is not kept; run 5 is at high synthesis effort, the
present setting; run 6 is the same flow on the RTL of 06:03, which holds the
replica at zero for a few periods after activation. Hold is reported with ideal clocks and only for
orientation. All runs are at ``TAPS`` = 6.

Records
-------

* ``lane_synthesis.rst``: threshold mix, synthesis effort, cell counts and
  the choice of ``TAPS``.
* ``lane_placement.rst``: the outline, placed timing and the worst paths by
  RTL structure.
* ``lane_equivalence.rst``: why the check reads the synthesized copy of the
  RTL, and its run time.
* ``lane_checks.rst``: the checks of the flow, each seen to fail once, the
  early sign-off of both levels and the time of ``make ci-flow``.
