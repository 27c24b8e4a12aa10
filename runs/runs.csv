run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-flow-1,2026-12-20,7c53338,sdm_tile,synth,9,,,,,4298.8,32316,die 213.35 x 37.26 um at an aspect of 6 (slack is the synthesis estimate)
tile-flow-1,2026-12-20,7c53338,sdm_tile,floorplan,-13917.0,-46302490.1,24.9,,,4541.3,32316,"after the scan swap (cells not yet placed, so setup means nothing here)"
tile-flow-1,2026-12-20,7c53338,sdm_tile,place,20.5,0.0,19.1,,,4816.6,34945,utilization 65.3%
tile-flow-1,2026-12-20,7c53338,sdm_tile,cts,11.0,0.0,10.0,,,4876.4,35402,
tile-flow-1,2026-12-20,7c53338,sdm_tile,global_route,-25.9,-51.1,7.8,0,,4876.4,35402,
tile-flow-1,2026-12-20,7c53338,sdm_tile,route,13.6,0.0,12.6,,0,4917.1,35366,
tile-flow-1,2026-12-20,7c53338,sdm_tile,final,61.3,0.0,8.3,,0,4917.1,35366,"final report read no wire parasitics, so its setup is optimistic"
tile-signoff-0,2026-12-20,7c53338,sdm_tile,signoff,,,,,,,,stopped after 5 minutes because the tile was rebuilt under it
tile-flow-2,2026-12-20,9657c80+,sdm_tile,synth,5,,,,,4296.1,32274,core width held at 178 um and flow library fixes (uncommitted); slack is the synthesis estimate
tile-flow-2,2026-12-20,9657c80+,sdm_tile,floorplan,-13917.0,-46302622.7,24.9,,,4538.6,32274,"after the scan swap (cells not yet placed, so setup means nothing here)"
tile-flow-2,2026-12-20,9657c80+,sdm_tile,place,26.5,0.0,20.5,,,4780.5,34522,utilization 64.5%
tile-flow-2,2026-12-20,9657c80+,sdm_tile,cts,27.1,0.0,10.3,,,4860.8,35038,
tile-flow-2,2026-12-20,9657c80+,sdm_tile,global_route,22.4,0.0,4.8,0,,4860.8,35038,
tile-flow-2,2026-12-20,9657c80+,sdm_tile,route,10.0,0.0,11.7,,0,4851.2,35128,
tile-flow-2,2026-12-20,9657c80+,sdm_tile,final,14.7,0.0,12.3,,0,4851.2,35128,die 180.14 x 44.01 um at 65.5% utilization
tile-signoff-1,2026-12-20,9657c80+,sdm_tile,signoff,21.6,0.0,12.3,,0,4851.2,35128,SIGNOFF FAIL on tile-flow-2 with 62 ports unbuffered and 80% of mutants caught (IR 0.35% and 17.49 mW at TT)
tile-flow-3,2026-12-20,64934d2,sdm_tile,place,33.0,0.0,19.2,,,4834.2,35029,tile ports buffered
tile-flow-3,2026-12-20,64934d2,sdm_tile,final,26.4,0.0,12.5,,0,4877.5,35289,
tile-signoff-2,2026-12-20,8d9a904,sdm_tile,signoff,33.5,0.0,12.0,,0,4877.5,35289,SIGNOFF PASS (IR 0.34% and 17.74 mW at TT)
top-flow-1,2026-12-20,64934d2,sdm_cluster,place,85.1,0.0,-1.9,,,66005.3,19285,die 200 x 450 um; hold before the tree
top-flow-1,2026-12-20,64934d2,sdm_cluster,cts,0.0,0.0,7.4,,,66267.1,22260,
top-flow-1,2026-12-20,64934d2,sdm_cluster,route,22.4,0.0,9.0,0,0,66288.6,22391,
top-flow-1,2026-12-20,64934d2,sdm_cluster,final,13.7,0.0,5.6,,0,66288.6,22391,
top-signoff-1,2026-12-20,64934d2,sdm_cluster,signoff,,,,,0,,22391,SIGNOFF FAIL: structure; crossings; gate runs (tracker assertion); levels
top-flow-2,2026-12-20,fa55c45,sdm_cluster,place,55.2,0.0,-1.9,,,66008.6,19284,clamp enable kept by name
top-flow-2,2026-12-20,fa55c45,sdm_cluster,final,11.1,0.0,6.1,,0,66296.5,22265,
top-signoff-2,2026-12-20,fa55c45,sdm_cluster,signoff,9.8,0.0,4.0,,0,66296.5,22257,SIGNOFF FAIL: ir (VDD_SW 4.21% and VSS 4.26% with point loads); levels (tile run older than the RTL)
flat-1,2026-12-20,fa55c45,both,flat timing,9.9,0.0,-39.3,,,,,flat hold -39.3 ps SS and -34.9 ps FF into the tiles' input registers
top-flow-3,2026-12-20,45710e4,sdm_cluster,final,28.1,0.0,12.2,,0,66464.4,25140,tile views with wire delay; 5 ps hold padding after routing
flat-2,2026-12-20,45710e4,both,flat timing,29.6,0.0,9.1,,,,,flat setup +29.6 ps SS and hold +9.1 ps FF
top-signoff-3,2026-12-20,45710e4,sdm_cluster,signoff,,,,,,,25140,stopped: VDD_AON read 2.071% against 2.0%
top-flow-4,2026-12-20,000ece2,sdm_cluster,final,28.0,0.0,12.2,,0,66450.6,25031,M8 and M9 straps 1.75 um; tile output nets unbuffered
top-signoff-4,2026-12-20,000ece2,sdm_cluster,signoff,32.4,0.0,8.6,,0,66450.6,25023,SIGNOFF OPEN: ir (tool: point loads; VDD_SW 3.99% and VSS 3.70%; spread 0.68% and 0.80%; VDD_AON 1.90%)
flat-3,2026-12-20,000ece2,both,flat timing,28.8,0.0,8.8,,,,,flat setup +28.8 ps SS and hold +8.8 ps FF
tile-ir-1,2026-12-20,34d4e75,sdm_tile,signoff ir,,,,,,,,"landing pins only (not committed): VDD_SW 0.413% fails 0.4%, at the east edge"
tile-flow-5,2026-12-20,34d4e75,sdm_tile,final,25.0,0.0,13.0,,0,,35291,"supply pins at the top's strap landings, one more M5 pair at the east edge"
tile-ir-2,2026-12-20,34d4e75,sdm_tile,signoff ir,,,,,,,,"VDD_SW 0.266%, VSS 0.315% (limit 0.4%)"
top-flow-5,2026-12-20,0c8e979,sdm_cluster,final,31.7,0.0,6.0,,0,,23724,"ECO one corner a session: one delay cell for the one end that missed hold, no blanket margin"
top-ir-5,2026-12-20,34d4e75,sdm_cluster,signoff ir,,,,,,,,"tiles at 17.74 mW: VDD_SW 0.668%, VSS 1.054%, VDD_AON 1.865% (limit 2%)"
tile-signoff-5,2026-12-20,34d4e75,sdm_tile,signoff (--only),35.3,0.0,12.2,,0,,35291,"21 layout and timing checks pass; bench, mutants and gate-level checks not run"
top-signoff-5,2026-12-20,34d4e75,sdm_cluster,signoff (--only),22.1,0.0,3.7,,0,,23724,"21 layout and timing checks pass (goals need the bench); SDC narrowed during the run"
flat-4,2026-12-20,34d4e75,both,flat timing,22.0,0.0,4.3,,,,,"func and shift: setup +22.0 ps SS, hold +4.3 ps FF"
release-tile,2026-12-20,7b63752,sdm_tile,signoff,35.3,0.0,12.2,,0,4877.7,35291,"release run: SIGNOFF PASS, 27 checks; --release afterwards PASS, 28 with the record"
release-top,2026-12-20,7b63752,sdm_cluster,signoff,21.1,0.0,8.4,,0,3028.0,24409,"release run: SIGNOFF PASS, 29 checks (second run of the top; the first stopped on a bench-start race in mutants)"
release-flat,2026-12-20,7b63752,both,flat timing,21.1,0.0,8.4,,,,,"func and shift: setup +21.1 ps SS, hold +8.4 ps FF"
release-bars-tile,2026-12-20,7b63752,sdm_tile,signoff --release,35.3,0.0,12.2,,0,4877.7,35291,"SIGNOFF PASS, 28 checks with the record"
release-bars-top,2026-12-20,7b63752,sdm_cluster,signoff --release,21.1,0.0,8.4,,0,3028.0,24409,"SIGNOFF PASS, 30 checks with levels and the record"
sample-hold-1,2026-12-20,d4de9c2,sdm_cluster,clock stage copy,29.7,0.0,6.6,,,66107.7,20040,"samples at -min 87 ps (least that meets hold at SS without the 2,805 sample hold cells; 49 ps at FF): 43 hold cells in the top against 4,188; not routed"
spares,2026-12-20,f0e24c5,sdm_tile,final,14.1,0.0,12.1,,0,4918.0,35802,"27 spare groups, 351 cells; sign-off setup +22.4 ps, hold +11.8 ps"
spares,2026-12-20,f0e24c5,sdm_cluster,final,13.7,0.0,12.4,,0,3038.0,24262,"73 spare groups, 949 cells; sign-off setup +9.1 ps, hold +11.6 ps"
shift-tile,2026-12-20,f530e0e,sdm_tile,signoff (--only),35.3,0.0,12.2,,,,,"shift with scan_en free on the release layout: scan_en setup +5130 ps SS, hold +52.2 ps FF; slack, electrical, sdc, constrained, exceptions pass"
shift-top-flow,2026-12-20,d4de9c2,sdm_cluster,signoff (--only),19.5,0.0,5.4,,,,22982,"variant not kept: the tester's 4 ns read by the layout flow too moved the placement (flow cell count)"
shift-top,2026-12-20,f530e0e,sdm_cluster,signoff (--only),21.1,0.0,8.4,,,,,"shift with scan_en free on the release layout: scan_en setup +3240 ps SS, hold +82.5 ps FF; crossings pass with the reset entry for shift"
eco-id-revision,2026-12-20,9898c8f,sdm_cluster,metal ECO,13.7,0.0,12.4,,0,,24270,"ID revision through spare group 50 on the spare build: 2 spares, 6 nets routed again on M1 to M4 (flow figures)"
eco-id-revision-signoff,2026-12-20,9898c8f,sdm_cluster,signoff,9.1,0.0,11.6,,0,3038.0,24262,"ECO configuration: 30 checks pass, FAIL on record alone (no row yet); frozen: 0 cells changed, 6 nets routed again"
record-1.1-tile,2026-12-20,379f6af,sdm_tile,signoff --record,22.4,0.0,11.8,,0,4918.0,35802,"SIGNOFF PASS, spares and shift with scan_en free; figures recorded"
record-1.1-top,2026-12-20,379f6af,sdm_cluster,signoff --record,9.1,0.0,11.6,,0,3038.0,24262,"SIGNOFF PASS, 29 checks; figures recorded"
release-1.1-tile,2026-12-20,65fa339,sdm_tile,signoff --release,22.4,0.0,11.8,,0,4918.0,35802,"clean clone; SIGNOFF PASS, 28 checks with the record"
release-1.1-top,2026-12-20,65fa339,sdm_cluster,signoff --release,9.1,0.0,11.6,,0,3038.0,24262,"clean clone; SIGNOFF PASS, 30 checks with levels and the record"
release-1.1-flat,2026-12-20,65fa339,both,flat timing,9.2,0.0,11.5,,,,,"func and shift: setup +9.2 ps SS, hold +11.5 ps FF"
drc-seeds-1.1-tile,2026-12-20,379f6af,sdm_tile,signoff --only drc --seed 2..7,,,,,0,,,"all pass; with the default seed every one of the 95 windows checked"
drc-seeds-1.0-tile,2026-12-20,7b63752,sdm_tile,signoff --only drc --seed 2..6,,,,,0,,,"all pass; with the default seed 93 of 95 windows checked"
grade-tile-881,2026-12-21,95b471d,sdm_tile,route,11.3,0.0,12.1,,0,5088.3,37339,"synthesis at 881.54 ps: 159 rows, a taller tile than the outline allows"
grade-tile-941,2026-12-21,95b471d,sdm_tile,final,11.2,0.0,11.6,,0,,36789,"synthesis at 941.18 ps, 155 rows; sign-off slack at 113.4375 GBd +16.2 ps, hold +11.0 ps"
grade-top-c1,2026-12-21,95b471d,sdm_cluster,final,0.9,,,,0,,24042,"release 1.2's flow at 881.54 ps: over 1,000 sample ends within the 12 ps hold margin, final stage stopped"
grade-top-c3,2026-12-21,4239f75,sdm_cluster,final,,,-4.9,,0,,22679,"held BUFx2 LVT port buffers, one LVT HB4xp67 a bit"
grade-top-c4,2026-12-21,4239f75,sdm_cluster,signoff --only slack,15.3,0.0,2.9,,0,,23900,"LVT pairs chosen with both corners in one session; sign-off at 113.4375 GBd"
grade-top-cb5,2026-12-21,ce2f9c7,sdm_cluster,signoff --only slack,-10.3,,8.3,,0,,23906,"scan enable tree; pairs timed one corner a session on placed wires"
grade-top-cb6,2026-12-21,ce2f9c7,sdm_cluster,signoff --only slack,5.0,0.0,6.9,,0,,23974,"pairs chosen again on the routed layout"
grade-top-f29963a,2026-12-21,f29963a,sdm_cluster,signoff,7.7,0.0,8.0,,,,23981,"setup aimed 6 ps; VDD_AON dropped 2.14% at full load, over its 2.0%"
grade-tile-signoff,2026-12-21,4239f75,sdm_tile,signoff 113gbd,17.7,0.0,12.4,,0,5009.2,36314,"every check but the record passes; VSS 0.36%, VDD_SW 0.36%"
release-1.3-tile,2026-12-21,2921373,sdm_tile,signoff --release,70.6,0.0,12.4,,0,5009.2,36314,"clean clone; 106.25 GBd; SIGNOFF PASS, 28 checks with the record"
release-1.3-tile-113gbd,2026-12-21,2921373,sdm_tile,signoff --release,17.7,0.0,12.4,,0,5009.2,36314,"clean clone; 113.4375 GBd; SIGNOFF PASS, 28 checks with the record"
release-1.3-top,2026-12-21,2921373,sdm_cluster,signoff --release,66.6,0.0,7.5,,0,3072.1,23963,"clean clone; 106.25 GBd; SIGNOFF PASS, 30 checks with levels and the record"
release-1.3-top-113gbd,2026-12-21,2921373,sdm_cluster,signoff --release,6.9,0.0,7.5,,0,3072.1,23963,"clean clone; 113.4375 GBd; SIGNOFF PASS, 30 checks with levels and the record"
release-1.3-flat-106gbd,2026-12-21,2921373,both,flat timing,66.3,0.0,7.5,,,,,"func and shift at 106.25 GBd: setup +66.3 ps SS, hold +7.5 ps FF"
release-1.3-flat-113gbd,2026-12-21,2921373,both,flat timing,6.7,0.0,7.5,,,,,"func and shift at 113.4375 GBd: setup +6.7 ps SS, hold +7.5 ps FF"
drc-seeds-1.3-tile,2026-12-21,2921373,sdm_tile,signoff --only drc --seed 2..7,,,,,0,,,"all pass; with the release run's default seed all 95 windows checked"
drc-seeds-1.3-top,2026-12-21,2921373,sdm_cluster,signoff --only drc --seed 2..9,,,,,0,,,"all pass; with the release run's default seed 514 of 900 windows checked, 223 of the 291 with the new sample stage's or scan enable tree's wire"
reset-bypass-trial-top,2026-12-21,69d090f,sdm_cluster,final,5.6,0.0,7.3,,,,23739,"the new rtl/sdm_reset_sync.sv on release 1.3's RTL and tile views, flow at 113.4375 GBd; hand-off read-back passes on all 44 groups, against 8 below zero in release 1.3"
gating-tile-1,2026-12-21,bb701e0,sdm_tile,final,-0.6,-1.1,10.6,,0,5002.3,36605,"first gated tile at 881.54 ps: the group sums behind a gate clocked 36 ps early after extraction, setup -0.7 ps into them in the flow"
gating-tile-2,2026-12-21,bb701e0,sdm_tile,signoff --only slack power,22.2,0.0,10.0,,0,4994.9,36592,"group sums on the free clock; 16.58 / 17.69 mW against 18.22 / 19.44 mW"
gating-top-1,2026-12-21,bb701e0,sdm_cluster,final,,,,,,,24597,"datapath gate held at the clock pin: 250 ps of tree latency spread, 225 ends over the final hold limit, stopped"
gating-top-2,2026-12-21,bb701e0,sdm_cluster,signoff --only slack,11.1,0.0,7.8,,0,,23871,"datapath gate placed by the placer; sign-off at 113.4375 GBd"
gating-top-aim11,2026-12-21,ab0d6e8,sdm_cluster,signoff --only slack,16.0,0.0,6.6,,0,,23646,"sample aim 11 ps and the reset-edge count; 3,501 ports moved with the shorter tiles"
ports-held-top,2026-12-21,03a21fe,sdm_cluster,final,12.5,0.0,7.6,,0,,24288,"ports at release 1.3's places, tiles centred in their slots, 702 final delay cells"
record-1.4-tile,2026-12-21,5decc3e,sdm_tile,signoff --record,61.5,0.0,10.0,,0,4994.9,36592,"SIGNOFF PASS, 27 checks; figures recorded"
record-1.4-tile-113gbd,2026-12-21,5decc3e,sdm_tile,signoff --record,22.2,0.0,10.0,,0,4994.9,36592,"SIGNOFF PASS, 27 checks; figures recorded"
record-1.4-top,2026-12-21,5decc3e,sdm_cluster,signoff --record,87.3,0.0,7.4,,0,3062.4,24280,"SIGNOFF PASS, 29 checks; figures recorded"
record-1.4-top-113gbd,2026-12-21,5decc3e,sdm_cluster,signoff --record,27.7,0.0,7.4,,0,3062.4,24280,"SIGNOFF PASS, 29 checks; figures recorded"
release-1.4-tile,2026-12-21,76f695d,sdm_tile,signoff --release,61.5,0.0,10.0,,0,4994.9,36592,"clean clone; 106.25 GBd; SIGNOFF PASS, 28 checks with the record; 16.58 mW"
release-1.4-tile-113gbd,2026-12-21,76f695d,sdm_tile,signoff --release,22.2,0.0,10.0,,0,4994.9,36592,"clean clone; 113.4375 GBd; SIGNOFF PASS, 28 checks with the record; 17.69 mW"
release-1.4-top,2026-12-21,76f695d,sdm_cluster,signoff --release,87.3,0.0,7.4,,0,3062.4,24280,"clean clone; 106.25 GBd; SIGNOFF PASS, 30 checks with levels and the record; 147.15 mW with the tiles, low-power state 0.331 mW"
release-1.4-top-113gbd,2026-12-21,76f695d,sdm_cluster,signoff --release,27.7,0.0,7.4,,0,3062.4,24280,"clean clone; 113.4375 GBd; SIGNOFF PASS, 30 checks with levels and the record; 156.93 mW with the tiles, low-power state 0.348 mW"
release-1.4-flat-106gbd,2026-12-21,76f695d,both,flat timing,79.4,0.0,7.5,,,,,"func and shift at 106.25 GBd: setup +79.4 ps SS, hold +7.5 ps FF"
release-1.4-flat-113gbd,2026-12-21,76f695d,both,flat timing,19.7,0.0,7.5,,,,,"func and shift at 113.4375 GBd: setup +19.7 ps SS, hold +7.5 ps FF"
drc-seeds-1.4-tile,2026-12-21,76f695d,sdm_tile,signoff --only drc --seed 2..7,,,,,0,,,"all pass; with the default seed all 95 windows checked, all 93 with wire of the gates or the clock tree"
drc-seeds-1.4-top,2026-12-21,76f695d,sdm_cluster,signoff --only drc --seed 2..3,,,,,0,,,"all pass; with the release run's default seed 317 of 900 windows checked, 135 of the 216 with wire of the clock trees and their gates"
status-fault-1.4,2026-12-21,334aeb0,both,signoff --only design bench,,,,,,,,"release 1.4's RTL with the status_release part of drift: bench fails (TILE_VER[0] and TILE_STS[0] read the new value in the first apb_clk cycle after a changeover); listed in tb/pending"
record-1.5-tile,2026-12-22,bb64c15,sdm_tile,signoff --record,61.5,0.0,10.0,,0,4994.9,36592,"SIGNOFF PASS, 27 checks; the tile's figures unchanged from release 1.4"
record-1.5-tile-113gbd,2026-12-22,bb64c15,sdm_tile,signoff --record,22.2,0.0,10.0,,0,4994.9,36592,"SIGNOFF PASS, 27 checks; the tile's figures unchanged from release 1.4"
record-1.5-top,2026-12-22,bb64c15,sdm_cluster,signoff --record,75.6,0.0,9.1,,0,3030.6,23637,"SIGNOFF PASS, 29 checks; status captures on the power state's reset; figures recorded"
record-1.5-top-113gbd,2026-12-22,bb64c15,sdm_cluster,signoff --record,16.0,0.0,9.1,,0,3030.6,23637,"SIGNOFF PASS, 29 checks; status captures on the power state's reset; figures recorded"
release-1.5-tile,2026-12-22,68ced9d,sdm_tile,signoff --release,61.5,0.0,10.0,,0,4994.9,36592,"clean clone; 106.25 GBd; SIGNOFF PASS, 28 checks with the record; 16.58 mW"
release-1.5-tile-113gbd,2026-12-22,68ced9d,sdm_tile,signoff --release,22.2,0.0,10.0,,0,4994.9,36592,"clean clone; 113.4375 GBd; SIGNOFF PASS, 28 checks with the record; 17.69 mW"
release-1.5-top,2026-12-22,68ced9d,sdm_cluster,signoff --release,75.6,0.0,9.1,,0,3030.6,23637,"clean clone; 106.25 GBd; SIGNOFF PASS, 30 checks with levels and the record; 146.99 mW with the tiles, low-power state 0.324 mW"
release-1.5-top-113gbd,2026-12-22,68ced9d,sdm_cluster,signoff --release,16.0,0.0,9.1,,0,3030.6,23637,"clean clone; 113.4375 GBd; SIGNOFF PASS, 30 checks with levels and the record; 156.76 mW with the tiles, low-power state 0.340 mW"
release-1.5-flat-106gbd,2026-12-22,68ced9d,both,flat timing,75.7,0.0,9.3,,,,,"func and shift at 106.25 GBd: setup +75.7 ps SS, hold +9.3 ps FF"
release-1.5-flat-113gbd,2026-12-22,68ced9d,both,flat timing,16.1,0.0,9.3,,,,,"func and shift at 113.4375 GBd: setup +16.1 ps SS, hold +9.3 ps FF"
drc-seeds-1.5-tile,2026-12-22,bb64c15,sdm_tile,signoff --only drc --seed 2..7,,,,,0,,,"all pass; with the default seed all 95 windows checked (runs/drc-windows-sdm_tile.tsv)"
drc-seeds-1.5-top,2026-12-22,bb64c15,sdm_cluster,signoff --only drc --seed 2..4,,,,,,,,"stopped at 85 to 87 of 180 windows each for CI timing and the release run; with the default seed 180 of 900 windows checked (runs/drc-windows-sdm_cluster.tsv)"
release-1.6-top,2026-12-22,ab6a96b,sdm_cluster,signoff --release,80.5,0.0,3.6,,0,3250.7,25110,"clean clone; 106.25 GBd; SIGNOFF PASS, 30 checks with levels and the record; 147.13 mW with the tiles; low-power state 0.511 mW against 0.5 mW, not met (measure-targets fails)"
release-1.6-top-113gbd,2026-12-22,ab6a96b,sdm_cluster,signoff --release,20.9,0.0,3.6,,0,3250.7,25110,"clean clone; 113.4375 GBd; SIGNOFF PASS, 30 checks with levels and the record; 156.90 mW with the tiles; low-power state 0.540 mW against 0.5 mW, not met (measure-targets fails)"
release-1.6-flat-106gbd,2026-12-22,ab6a96b,both,flat timing,79.4,0.0,4.0,,,,,"func and shift at 106.25 GBd: setup +79.4 ps SS, hold +4.0 ps FF"
release-1.6-flat-113gbd,2026-12-22,ab6a96b,both,flat timing,19.7,0.0,4.0,,,,,"func and shift at 113.4375 GBd: setup +19.7 ps SS, hold +4.0 ps FF"
drc-seeds-1.6-top,2026-12-23,ab6a96b,sdm_cluster,signoff --only drc --seed 2..5,,,,,0,,,"all pass; with the default seed 387 of 900 windows of release 1.6's top checked (runs/drc-windows-sdm_cluster.tsv)"
gate-old-flow-top,2026-12-23,49f770f,sdm_cluster,cts,-5.6,-29.7,5.1,,,,26721,"the RTL of 07a6259 laid out with release 1.6's flow on 49f770f: the clock stage's hold repair put about 1,700 buffers on eq_dec and fec_llr (port logic 0.19 -> 1.10 mW at full load); the placed estimate read the ports' hold at -1.25 ps"
gate-top,2026-12-23,799c4c5,sdm_cluster,signoff --only power slack,85.2,0.0,3.7,,,3257.3,25313,"the shared gate with the ports' hold left to the final stage; own power 14.49 / 15.38 mW; low-power state 0.395 / 0.416 mW (make lowpower-power); 272 final delay cells, none at a port"
release-1.7-tile,2026-12-23,5776f4c,sdm_tile,signoff --release,61.5,0.0,10.0,,0,4994.9,36592,"clean clone; 106.25 GBd; SIGNOFF PASS, 28 checks with the record; 16.58 mW; release 1.4's layout"
release-1.7-tile-113gbd,2026-12-23,5776f4c,sdm_tile,signoff --release,22.2,0.0,10.0,,0,4994.9,36592,"clean clone; 113.4375 GBd; SIGNOFF PASS, 28 checks with the record; 17.69 mW"
release-1.7-top,2026-12-23,5776f4c,sdm_cluster,signoff --release,85.2,0.0,3.7,,0,3257.3,25313,"clean clone; 106.25 GBd; SIGNOFF PASS, 30 checks with levels and the record; 147.15 mW with the tiles, 14.49 mW own; low-power state 0.395 mW"
release-1.7-top-113gbd,2026-12-23,5776f4c,sdm_cluster,signoff --release,25.5,0.0,3.7,,0,3257.3,25313,"clean clone; 113.4375 GBd; SIGNOFF PASS, 30 checks with levels and the record; 156.92 mW with the tiles, 15.38 mW own; low-power state 0.416 mW"
release-1.7-flat-106gbd,2026-12-23,5776f4c,both,flat timing,79.4,0.0,3.6,,,,,"func and shift at 106.25 GBd: setup +79.4 ps SS, hold +3.6 ps FF"
release-1.7-flat-113gbd,2026-12-23,5776f4c,both,flat timing,19.7,0.0,3.6,,,,,"func and shift at 113.4375 GBd: setup +19.7 ps SS, hold +3.6 ps FF"
trial-1.8-first,2026-12-23,81eab81,sdm_cluster,signoff --only,71.7,0.0,5.1,,,3251.0,25233,"first layout of the acknowledged copies, release 1.7's flow; 106.25 GBd (+12.1 ps at 113.4375 GBd); 147.32 mW with the tiles, 14.67 mW own against 14.57 mW; not released"
trial-1.8-gated,2026-12-23,8fb21ec,sdm_cluster,layout,7.1,,4.7,,,,26677,"gated acknowledge synchronizers, release 1.7's flow; the clock stage inserted 1,681 hold buffers, 1,286 left on the return registers' inputs; slack is the final stage's; not timed at sign-off"
release-1.8-candidate,2026-12-23,cd3a0bb,sdm_cluster,signoff --only,69.3,0.0,4.1,,,,25037,"layout of the release build (byte-equal DEF); 106.25 GBd (+9.6 ps at 113.4375 GBd); 147.19 / 156.97 mW with the tiles, 14.54 / 15.44 mW own; release run unfinished, sdm_tile failed mutants"
release-1.8-first-run,2026-12-23,cd3a0bb,both,signoff --release,69.3,0.0,4.1,,0,3264.9,25029,"clean clone; sdm_tile failed mutants (24 of 30), the top failed the record (excepted endpoints 20,116 against 20,114); not counted"
release-1.8-tile,2026-12-23,ac55a9b,sdm_tile,signoff --release,61.5,0.0,10.0,,0,4994.9,36592,"clean clone; 106.25 GBd; SIGNOFF PASS, 28 checks with the record; 16.58 mW; mutants 26 of 30, 18 of 20; release 1.4's layout"
release-1.8-tile-113gbd,2026-12-23,ac55a9b,sdm_tile,signoff --release,22.2,0.0,10.0,,0,4994.9,36592,"clean clone; 113.4375 GBd; SIGNOFF PASS, 28 checks with the record; 17.69 mW"
release-1.8-top,2026-12-23,ac55a9b,sdm_cluster,signoff --release,69.3,0.0,4.1,,0,3264.9,25029,"clean clone; 106.25 GBd; SIGNOFF PASS, 30 checks with levels and the record; 147.20 mW with the tiles, 14.54 mW own; low-power state 0.400 mW"
release-1.8-top-113gbd,2026-12-23,ac55a9b,sdm_cluster,signoff --release,9.6,0.0,4.1,,0,3264.9,25029,"clean clone; 113.4375 GBd; SIGNOFF PASS, 30 checks with levels and the record; 156.97 mW with the tiles, 15.44 mW own; low-power state 0.422 mW"
release-1.8-flat-106gbd,2026-12-23,ac55a9b,both,flat timing,69.2,0.0,4.1,,,,,"func and shift at 106.25 GBd: setup +69.2 ps SS, hold +4.1 ps FF"
release-1.8-flat-113gbd,2026-12-23,ac55a9b,both,flat timing,9.6,0.0,4.1,,,,,"func and shift at 113.4375 GBd: setup +9.6 ps SS, hold +4.1 ps FF"
release-1.8-second-run,2026-12-23,382cb25,both,signoff --release,69.3,0.0,4.1,,0,3264.9,25029,"clean clone; all four configurations SIGNOFF PASS and every own check; run again at ac55a9b after a testbench part was added for a survivor of a further mutant draw"
