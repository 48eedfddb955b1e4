# Router stop rule by iterations

Router1 writes a progress line to nextpnr's log every thousand iterations, where one iteration takes one arc from its queue and routes it. The line gives the iteration count, the arcs routed with and without rip-up, the arcs left in the queue and the seconds of the step and of the whole route:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     452000 |   106766     343501 |  453   547 |     83016|     184.49    4659.44|
```

The fourth column is the length of the router's queue (nextpnr names it "remaining arcs"). It counts every arc that still has to be routed, including those ripped up for congestion, and falls to 0 when the route is done. Earlier records and the stop rule's messages called it "wires overused", and their figures are this count.

## Cause

The stop rule of `flow/pnr.sh` judged the queue against seconds of routing: a seed was stopped with more than 150,000 arcs left after 3,600 s, or when the count fell by less than 5 % over the last 1,800 s while above 20,000. The router's pace in seconds is not steady. On every seed that finished, the time per thousand iterations ran at 2 to 10 s for most of the route and rose to 74 to 306 s in stretches, with the machine shared by other routes and simulations. A window of 1,800 s therefore spans anything from a few thousand to several hundred thousand iterations.

Seed 4 of the engine 3 route (runs/pnr-engine3-sites.md) is the case that showed it. From iteration 444,000 the router slowed from about 5 s to 160 to 290 s per thousand iterations, so at iteration 452,000 the window reached back only to iteration 429,000:

```
Info:     429000 |    96565     330721 |  450   550 |     82851|       6.45    2852.65|
Info:     444000 |   103059     339208 |  425   571 |     81422|      63.21    3028.51|
Info:     449000 |   105403     341864 |  465   535 |     82124|     194.03    4147.46|
Info:     452000 |   106766     343501 |  453   547 |     83016|     184.49    4659.44|
seed 4 stopped, stalled: 83016 wires overused after 4659 s of routing and 452000 iterations, -0.2 % fewer than the 82851 of 1800 s before (rule: at least 5 % in 1800 s while over 20000)
```

Seed 1 of the same route went through the same kind of stretch at the same point (no net fall from iteration 428,000 to 446,000, less than 2 % from 433,000 to 461,000, 197 s per thousand iterations at its slowest) and finished at iteration 907,606. Over iterations, seed 4 was still falling when it was stopped: 22 % over its last 100,000 iterations and 9.4 % over its last 50,000, more than seed 1 at its slowest. Seed 2 of release 1.1 was stopped the same way, with the window reaching back 10,000 iterations.

## Rule

A seed is now stopped when the arcs left fell by less than 2 % over the last 50,000 iterations while more than 5,000 are left, and when it is still routing after 14,400 s. The figures come from the router logs of the five seeds that finished on the current netlist:

- The longest stretch without any net fall was 19,000 iterations, and the longest with less than 2 % was 28,000 iterations (seed 1 of the engine 3 route, 433,000 to 461,000). The window of 50,000 iterations is 1.8 times that.
- The smallest fall over any 50,000 iterations above 5,000 arcs was 7.1 %, 3.5 times the 2 % that the rule asks for.
- Below 20,000 arcs every finished seed fell by 15 % or more per 50,000 iterations. The floor is therefore 5,000 rather than 20,000, because t2's seed 1 once stalled at 17,873 (runs/pnr-closure.md).

The limit in seconds stays as the last resort, since a release run must end.

| Route | Seed | Result | Iterations | Arcs left | Routing s | Longest stretch without a fall | Smallest fall in 50,000 iterations | Slowest s per 1,000 iterations | Seconds rule | Iteration rule |
|---|---|---|---|---|---|---|---|---|---|---|
| engine 3 | 1 | finished | 907,606 | 0 | 7,696 | 18,000 | 7.1 % | 197 | goes on | goes on |
| engine 3 | 3 | finished | 967,011 | 0 | 7,024 | 12,000 | 11.2 % | 306 | goes on | goes on |
| engine 3 | 4 | stopped | 452,000 | 83,016 | 4,659 | 25,000 | 7.3 % | 290 | stopped at 452,000 | goes on |
| release 1.1 | 1 | finished | 871,063 | 0 | 6,522 | 19,000 | 9.4 % | 148 | goes on | goes on |
| release 1.1 | 2 | stopped | 547,000 | 53,888 | 4,417 | 34,000 | 5.9 % | 617 | stopped at 547,000 | goes on |
| release 1.1 | 3 | finished | 856,458 | 0 | 6,147 | 12,000 | 9.7 % | 132 | goes on | goes on |
| release 1.1 | 4 | finished | 909,573 | 0 | 6,485 | 9,000 | 12.3 % | 74 | goes on | goes on |

Both rules were replayed on every progress line of each log with `flow/router_stall.py`. The checksum trial (runs/pnr-checksum-trial.md) routed the same placements as release 1.1, line for line in iterations and arcs, and differs only in its seconds. Its seed 2 was stopped by the seconds rule at iteration 546,000. nextpnr is deterministic here, so a seed routed again from the same netlist and seed repeats the same progress lines.

## Re-routes

Three seeds were being routed again with no stop rule and the 14,400 s limit while this change was made: seed 4 of the engine 3 route, seed 2 of release 1.1 and seed 1 of release 1.0 (release 1.0's netlist). Each repeats its earlier log line for line in iterations and arcs left, at its own pace in seconds (seed 4 reached iteration 187,000 after 2,220 s, against 1,484 s the first time). None had finished when this record was written, 5,550 to 5,610 s into the routes of the first two:

| Seed | Iterations | Arcs left | Routing s | Seconds per 1,000 iterations, last line | Earlier stop |
|---|---|---|---|---|---|
| engine 3, seed 4 | 450,000 | 82,638 | 5,554 | 254 | 452,000 by the seconds rule |
| release 1.1, seed 2 | 548,000 | 54,545 | 5,611 | 370 | 547,000 by the seconds rule |
| release 1.0, seed 1 | 308,000 | 131,177 | 4,468 | 446 | 314,000 by hand, after 9,130 s |

The routes then ended as follows:

| Seed | End | Iterations | Arcs left | Routing s |
|---|---|---|---|---|
| engine 3, seed 4 | stopped by the 14,400 s limit, still falling (19,308 arcs at 836,000) | 898,000 | 12,909 | 14,373 |
| release 1.1, seed 2 | finished | 894,038 | 0 | 12,396 |
| release 1.0, seed 1 | stopped by hand, flat at 129,300 to 131,200 arcs since iteration 288,000 | 309,000 | 131,086 | 5,417 |

So both seeds that the seconds rule stopped were slow stretches and not stalls: seed 2 of release 1.1 routed to the end (on the old netlist and sites it misses sdram_clk by 0.370 ns and has 6 RAMs beyond 12 tiles), and seed 4 of the engine 3 route was still falling by 33 % over its last 62,000 iterations when the limit ended it. Release 1.0's seed 1 is a real stall of the crawling kind. In the release run of 671bd89, seed 6 crawled near 126,800 arcs from iteration 300,000 to 317,000 at up to 236 s per thousand iterations and then fell again to 36,615 arcs by iteration 716,000, which the iteration rule rode through.

## Seed 1 on c89d7b2

The first release run of c89d7b2 (the completion queue's k register) routed seeds 1 to 6 of its netlist. Seed 1 fell as the others did to 218,602 arcs at iteration 128,000 after 140 s of routing and then crawled: 1.75 s for the thousand iterations to 128,000, then 18 to 344 s for each thousand after, and 219,327 arcs left at iteration 138,000 after 1,105 s. At that point seeds 2 to 6 were at iterations 367,000 to 543,000 with 55,071 to 102,734 arcs left. The crawl is the kind that release 1.0's seed 1 never left, and the iteration rule would hold such a seed to the 14,400 s limit. That run was stopped there. The committed seed is now 3 (flow/seed), flow/extra_seeds holds 2, 4 and 5, and the release run routes seeds 2 to 6 by default.

In the release run of 5a2cc2a the iteration rule stopped seed 5 at 17,520 arcs after iteration 916,000. Routed again with the window off, the same seed repeated those lines and then crawled at 50 to 370 s per thousand iterations, with the arcs left rising to 20,621 at iteration 940,000 after 6,971 s, where it was stopped by hand. The rule stopped a real stall there.

## Self-test

`flow/test_signoff_checks.sh` applies the rule with its default figures to router lines trimmed from the logs above (tests/cases/router_stall, each with a header line naming its run):

| Case | Input | Expected |
|---|---|---|
| seed4_engine3 | seed 4 of the engine 3 route, up to its stop at 452,000 | goes on |
| seed1_engine3 | seed 1 of the engine 3 route up to 470,000, through its flattest stretch | goes on |
| plateau | typed, near 131,000 arcs from 245,000 to 300,000 iterations | stops, 0.8 % in 50,000 iterations |
| seed4_engine3 with `--limit 4000` | as above | stops over the limit |
| no_router_line | typed, the router's header before its first progress line | goes on |
| partial_line | typed, the last line cut short as nextpnr is writing it | goes on |
| unparsed | typed, a router line without its total seconds | fails, the line does not parse |

A log that cannot be read, or a router line that does not parse, stops the seed in `flow/pnr.sh` with "the stop rule failed" in stalled.txt, and the seed then has no result, which fails the seed report.

## Not checked

A stall that crawls, as seed 1 of release 1.0 does above and as the stalls of r2 and r3 did at 80 to 170 s per thousand iterations, does not fill a window of 50,000 iterations within the limit. Such a seed is now ended only by the limit of 14,400 s, where the seconds rule had stopped it after about 2,900 s, so it holds its cores for up to 11,500 s longer. The rule's figures rest on five finished routes of one netlist with two sets of RAM sites, and the margins above are measured on those alone. The re-routes had not finished when this record was written.
