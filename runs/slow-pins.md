# Slow pins

Thirteen pins are on no fast interface. None of them has a timing constraint of its own, and none needs one: each is either static for milliseconds, sequenced by software through register writes that are microseconds apart, or captured through a synchronizer. The table says how each is timed and why that is enough. The only pair timed against each other, MDC and MDIO, shares bank 1. Figures marked (A) are assumed and must be checked against the PHY and board actually fitted.

| Pin | Direction, bank | Driven or captured by | How it is timed |
|---|---|---|---|
| `clk25` | in, 0 | PLL A and PLL B reference | Clock input with its FREQUENCY constraint. No data is timed against it. |
| `button_n` | in, 0 | `gdg_sync2` on `core_clk`, through one inverter | Synchronizer. A press lasts milliseconds, and the inverter in front of the first stage cannot glitch (crossing table of the specification). |
| `led[3:0]` | out, 0 | `core_clk` flops (heartbeat, `link_up`) and one LUT (both SDRAM channels ready) | False path by construction. The lights are read by eye, and a glitch of a few nanoseconds on `led[3]` is invisible. |
| `usb_siwu_n` | out, 0 | constant 1 | None, the pin never changes. |
| `eth0_reset_n`, `eth1_reset_n` | out, 1 | PORT_CONTROL bit 1, a `core_clk` flop, straight to the pin | Static. Software holds the bit for the PHY's reset pulse width, which is milliseconds (A), and waits as long again before the first MDIO access. |
| `eth0_mdc`, `eth1_mdc` | out, 1 | PORT_CONTROL bit 2, a `core_clk` flop | Divided by software. Each edge is a separate register write over USB, at least one command round trip (about 1 µs) apart, against a minimum MDC period of 400 ns (A, IEEE 802.3 clause 22 management interface, the same in the KSZ8081MNX/RNB data sheet, Table 7-9). |
| `eth0_mdio`, `eth1_mdio` out | out, 1 | PORT_CONTROL bits 3 (data) and 4 (enable), `core_clk` flops | Sequenced by software. The data and MDC share one register, so software changes MDIO in one write with MDC low and raises MDC in the next, which gives a setup of a whole write (about 1 µs) against 10 ns needed (A, KSZ8081MNX/RNB data sheet, Table 7-9). A write that changed both in one edge would leave 0 ns of setup, and nothing in the hardware prevents it. |
| `eth0_mdio`, `eth1_mdio` in | in, 1 | `gdg_sync2` on `core_clk` (`registers.mdio_sync`), then PORT_STATUS bit 2 through the register read multiplexer | Synchronizer. A read shows the pin as it was two to three core cycles before the edge that takes the read. The PHY drives MDIO at most 300 ns after MDC rises (A, 222 ns in the KSZ8081MNX/RNB data sheet, Table 7-9), and the read that follows the MDC write arrives microseconds later, so the extra 40 to 60 ns do not change what software reads. |

The MDIO input used to go straight from the pin into the read data flop, so its capture rested on software timing alone, and a read issued while the PHY was still switching MDIO could make that flop metastable. It now passes `gdg_sync2` (two flops per port), and the crossing check of the routed design (`flow/check_crossings.py`) finds it in the row "MDIO pins into PORT_STATUS" of the specification's crossing table, as it finds `button_n` in its own. A pin captured by any other flop fails that check, which its self-test shows on a small design with the MDIO pin taken by a plain flop (`flow/test_signoff_checks.sh`, case crossing_mdio_flop). The host program has no MDIO code, so no software timing had to change. The routed delay of the new synchronizer has not been measured, because the whole device was not routed after the change, and as a pin it has no bound. The outputs are not timed by any tool.
