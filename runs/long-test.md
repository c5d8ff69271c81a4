# Long testbench sequences at 1140d9e

`make long-test` (`pytest -m "long and not faults"` in `tests/tb`) ran from a clean worktree at 1140d9e, whose RTL is that of 831684e: the store's plain delay lines with parity and the singles' half-rate register slices, but not yet the rate counters' fixed schedule, the booking queue's copies or the triplicated restart sequencers. The machine carried four to six full-size nextpnr runs and other builds at the same time, and the run was stopped unfinished 4.6 hours after it started.

| Test | Result |
|---|---|
| `test_netlist.py::test_smoke_on_netlist` | failed: the netlist answered no register read (BOARD_ID, then the case gave up), because the carry map of that commit had folded the frame parser's header enable to 0 (`runs/netlist-smoke.md`, "Rerun with the carry map") |
| `test_netlist.py::test_changed_lut_fails_smoke` | failed, because it needs the netlist of the test above to pass first |
| `replay`, `r2_bins`, `r7_restart`, `r8_resets`, `r9_rejoin` | passed |
| `skew_smoke`, `skew_join`, `skew_rejoin`, `skew_limit`, `skew_peak` | passed |
| `buffer_full` | passed |
| `peak_long` (170 ms at the peak rate) | not finished |
| `test_skew_beyond_limit_fails` and the four seed-service tests | not reached |

The netlist smoke case was then run on a netlist with the corrected carry map and passed 41 of 41 (`runs/netlist-smoke.md`). `peak_long` last passed at 876c38b (`runs/tb-peak-long.md`).

## On the RTL of 811bcfc

`python3 -m pytest -q tests/tb/test_top.py -m long -k "not peak_long"` ran from a clean worktree at a2a95d1, whose RTL is that of 811bcfc, in 6 min 18 s: the 11 long cases from `replay` to `buffer_full` passed (`buffer_full` 59 of 59 checks), and so did `test_skew_beyond_limit_fails` and the four seed watch tests. `peak_long` and the two netlist tests of `make long-test` were not run; the netlist smoke case was run by `make netlist-smoke` on the same RTL instead (`runs/netlist-smoke.md`). A first `make long-test` was stopped after 32 minutes in the netlist tests' bench build.
