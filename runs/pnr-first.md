# First place and route of the whole slice

Runs r1 and r2 used a netlist from `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut` of the
working tree over commit "Order the right-side edge clocks with zero-delay DELAYFs on the bank 3 link
lanes", with the sequencer restructure half done (761 s). Runs r4 used the netlist of the clean-checkout
CI run of commit "Record the first whole-design place and route attempts" (742 s, 73,294 LUT positions
and 67,164 flip-flops packed); the table below gives the first netlist.

| Resource | After synthesis | After packing | Device |
|---|---|---|---|
| LUT4 | 49,475 | | |
| CCU2C | 9,310 | | |
| TRELLIS_COMB | | 73,295 (87%) | 83,640 |
| TRELLIS_FF | 67,028 | 67,028 (80%) | 83,640 |
| DP16KD | 114 | 114 | 208 |
| MULT18X18D | 114 | 114 | 156 |
| I/O | 70 | 70 | 365 |

## Runs

| Run | Placer and regions | Result | Wall |
|---|---|---|---|
| pack, first netlist (flat read) | | abc9 had not finished after 55 min; stopped | |
| pack | | failed: bank 2 ECLK1 to CLKDIV1 could not be routed | 13 s |
| pack after the clocking fix | | passed | 20 s |
| r1 regions | static, control copies in middle bands | pre-place count failed: copies 115 to 122% of their bands | 27 s |
| r1 free | static, no regions | still in strict legalisation after 30 min; stopped | |
| r1 heap | heap, copies beside the channel columns | no legal site for a CCU2C after 10,001 attempts | 107 s |
| r2 free | heap, no regions | no legal site for a flip-flop after 10,001 attempts | 268 s |
| r2 regions | heap, regions, larger placement time-out | same error (the option did not raise the count) | 94 s |
| r3 static | static, no regions | still in strict legalisation after 50 min | |
| r3 heap, no time-out | heap, time-out 0, with and without regions | no progress after 30 min in the analytical placer; stopped | |
| r3 sa | simulated annealing, no regions | initial placement stuck at 130,500 of 140,814 cells | |
| r4 no control sets | heap without control-set awareness, no regions | no legal site for a flip-flop (DDC output register) | 586 s |
| r4 beta 0.8 | heap with a lower density limit, no regions | same | 590 s |
| r4 regions | heap, regions, no control-set awareness | no legal site for a CCU2C | 99 s |

Lines from the reports:

```
ERROR: failed to route bank 2 ECLK1 to X126/Y46/CLKDIV1.CLKI
preplace: ctrl0   TRELLIS_COMB    4949 /   4080  121.3% OVER
preplace: ctrl0   TRELLIS_COMB    4949 /   6336   78.1% ok
ERROR: Unable to find legal placement for cell 'u_chan1.u_calib.tone_q_TRELLIS_FF_Q_30' of type 'TRELLIS_FF' after 10001 attempts
```

## Causes and fixes

- Flat synthesis never finished because read_slang inlined the three sequencer copies and abc saw each
  next-state function three times. Reading with `--keep-hierarchy` keeps the copies as modules, and the
  whole design maps in about 13 minutes.
- nextpnr promotes a bank's edge clocks in its own cell order and overrides site attributes on syncs
  and dividers, so ADC 2 and ADC 3 both landed on CLKDIV1. ADC 1 now passes the left ECLK bridge (ECLK1
  forced), and zero-delay DELAYFs on the bank 3 link lanes put them behind ADC 3. nextpnr has no route
  from a DCSC output to a PLL input, so a LUT now selects the PLL input. A small test design with the
  clocking, link and capture cells packs and routes with these changes.
- The first regions put the three control copies in bands of the middle columns, which they overfilled.
  Each copy now sits beside a channel column (left, middle, right), and the demand count passes with
  every region at or below 78%:

```
preplace: left    TRELLIS_COMB   21426 /  30600   70.0% ok
preplace: middle  TRELLIS_COMB    8663 /  20400   42.5% ok
preplace: right   TRELLIS_COMB   21569 /  32640   66.1% ok
preplace: ctrl0   TRELLIS_COMB    4949 /   6336   78.1% ok
preplace: ctrl1   TRELLIS_COMB    4968 /   7680   64.7% ok
preplace: ctrl2   TRELLIS_COMB    4968 /   6336   78.4% ok
preplace: PASS
```

- Legalisation fails at 87% of the LUT positions and 80% of the flip-flops. Flip-flops of a slice
  share clock, clock enable and reset, and the triplicated registers, coefficient copies and pipelines
  bring many distinct enable sets, so the usable flip-flop count is well below the device's. The fix is
  to shrink the design (register-file banks in SECDED RAM, sequencer slot state in RAM, pipelines that
  carry only what they need), not a placer setting.

Not done: a routed design, Fmax and hold per clock, routed crossing delays, seeds other than 1.
