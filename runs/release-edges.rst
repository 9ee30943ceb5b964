==============================
Reset release edges
==============================

The top-level bench judges the release edge of both resets at the ports
(specification 12; interface specification, sections 8.2 and 8.3):

* after every core reset, each of `sch_req_ready`, `aes_pad_ready`, `aes_ct_ready` and
  `md_rd_ready` is low at the first four rising `clk` edges after `rst_n` rises and, with
  `test_mode` low, high at the fifth (check `core release edge`, in every run; `test=resets`
  also counts its four releases, check `core release edges`);
* `test=csr` reads ID with its address phase sampled at the second rising `hclk` edge after
  `hresetn` rises (expects OKAY and 0) and, after a second fabric reset, at the third (expects
  OKAY and the ID) (checks `read at the fabric release edge` and `read after the fabric
  release edge`).

Runs, all with the bench of commit 13f4554:

====================== ===========================================================================
run                    result
====================== ===========================================================================
function-release       `signoff run signoff/skikda_mee.toml --only lock,design,bench,coverage,mutants -j 8`:
                       bench 16 of 16 items; coverage 99.05% of lines, 98.68% of branches;
                       mutants 26 of 30 and 19 of 20, survivors 2, 10, 14, 27 and control 95
bench-fanout-mut       `signoff run signoff/skikda_mee.toml --only design,bench -j 6` on a copy
                       with `if (!(COPIES > 1))` at line 30 of `rtl/mee_reset_sync.v`:
                       bench 0 of 12 items, every run first fails `core release edge` at
                       cycle 13 (readies high at the fourth edge)
release-probes         `make release-probes` (`scripts/release_probes.sh`), 90 s
gatesim-release-synth  `signoff run signoff/skikda_mee.toml --only gatesim -j 12` on `synth-12`
                       (synthesis of the same RTL, 140,522 cells as `synth-11`): all 12 runs pass
                       on the netlist from three random starts and from all ones; the final
                       netlist's item ends in error, since no final database was built for it
gatesim-release-drain  `signoff run signoff/skikda_mee_drain.toml --only gatesim -j 12` on the
                       ECO's final netlist of `drain-eco-2` (the ECO on `route-10`, a rebuild from
                       an empty build folder whose router and ECO figures repeat `route-9`'s and
                       `drain-eco`'s) and the patched RTL's synthesis: 24 of 24 items, all 12 runs
                       on each netlist from three random starts and from all ones
====================== ===========================================================================

The probes are copies of `rtl/mee_reset_sync.v` made by the script: `fanout_inverted` (the
fanout condition inverted: core reset one edge early, fabric reset one edge late),
`fabric_late` (a second stage for one copy too), `fabric_early` (the fabric output flop fed
from `rst_n_in`) and `core_late` (a third stage in the core synchronizer). Each must end
`test=csr` in BENCH FAIL with the check named in the script; the RTL must pass.

Output of `release-probes`::

    rtl: BENCH PASS (as-expected) SUMMARY test=csr checks=22 errors=0 cycles=18807 requests=202
    fanout_inverted: BENCH FAIL (as-expected) BENCH FAIL core release edge at cycle 13: a ready high at rising clk edge 4 after rst_n rose (1111)
    fabric_late: BENCH FAIL (as-expected) BENCH FAIL read after the fabric release edge at cycle 2134: ID read sampled at the third hclk edge answered 0 with 00000000
    fabric_early: BENCH FAIL (as-expected) BENCH FAIL read at the fabric release edge at cycle 2130: ID read sampled at the second hclk edge answered 0 with 4d454501
    core_late: BENCH FAIL (as-expected) BENCH FAIL core release edge at cycle 14: a ready low at rising clk edge 5 after rst_n rose (0000)
    RELEASE PROBES PASS

The script on the bench before the release checks (the tree of commit c6ab58e with the
script of commit 13f4554, run `release-probes-old-bench`) ends in RELEASE PROBES FAIL: every
probe passes `test=csr` there::

    rtl: BENCH PASS (as-expected) SUMMARY test=csr checks=20 errors=0 cycles=18752 requests=202
    fanout_inverted: BENCH PASS (UNEXPECTED) SUMMARY test=csr checks=20 errors=0 cycles=18745 requests=202
    fabric_late: BENCH PASS (UNEXPECTED) SUMMARY test=csr checks=20 errors=0 cycles=18752 requests=202
    fabric_early: BENCH PASS (UNEXPECTED) SUMMARY test=csr checks=20 errors=0 cycles=18763 requests=202
    core_late: BENCH PASS (UNEXPECTED) SUMMARY test=csr checks=20 errors=0 cycles=18752 requests=202
    RELEASE PROBES FAIL: a run ended otherwise than expected
