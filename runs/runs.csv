run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
synth-banks,synthesis,,,,,,"9,090 standard cells at BANKS 4, 5,849 at BANKS 2",synth-banks.rst
place-scan-enable,placement,+1 with scan_en held; -278 with scan_en freed,"-918,225 with scan_en freed",,,,,place-scan-enable.rst
floorplan-ir,floorplan,,,,,,"24,752 cells, taps and macros",floorplan-ir.rst
place,detailed placement,0 (-25.2 before repair),0 (-908 before repair),+13.2 with ideal clocks,not routed,not routed,"25,139, 53.5% of the core",place.rst
bank-writeout,floorplan,,,,,,"26,968 cells, taps and macros with eight write-out lines (57.4%); reverted",bank-writeout.rst
outline-writeout,detailed placement,0 (worst slack +8.6),0,,not routed,not routed,"27,410, 54% of the core",outline-writeout.rst
cts-gates,clock tree,-57.6 (-162 before repair; stock tree -229),-380,met with 7984 hold buffers (stock tree stopped at 15319),,,"26,281, 56% of the core",cts-gates.rst
route,detailed route,-28.3 extracted (-37.1 at global route),-114,-9.7 at FF (40 endpoints),0,0,"26,339, 56% of the core",route.rst
final,GDS and sign-off,-578 in shift (func and mbist met),,-27.5 in shift; -10.8 in func,0,0,"28,933, 57% of the core",final.rst
eco,ECO round and GDS,-26.9 extracted,-105,0.0 at FF (1 endpoint at 0),0,0,"26,350, 56% of the core",eco.rst
closure,ECO round and sign-off,+5.5 (shift met),0,-5.7 in shift only (func and mbist met),0,0,"29,350, 58% of the core",closure.rst
shift-hold,shift ECO rounds and sign-off,+4.7 (every mode met),0,-1.6 in shift at FF (13 endpoints; func and mbist met),0,0,"29,359, 58% of the core",shift-hold.rst
rebuild,GDS and sign-off from an empty build folder,-17.8 in func and mbist (shift met),-65.8,-0.5 at FF in every mode (1 endpoint),0,0,"29,448, 58% of the core",rebuild.rst
gate-feed,functional ECO round (shift round stopped),+5.8,0,-41.5 at FF (129 endpoints),0,0,,gate-feed.rst
eco-guard,"ECO rounds with the setup guard and 3 ps margin, GDS and sign-off",+3.8 (every mode met),0,+0.65 in shift at FF (every mode met),0,0,"29,454, 58% of the core",eco-guard.rst
port-feed,functional ECO round (shift round stopped),+5.5,0,-13.8 at FF (244 endpoints),0,0,,port-feed.rst
dr24-writeout,synthesis (RTL on branch dr24-study only),,,,,,"28,398 with macros; 27,031 flops (+6,216)",dr24-writeout.rst
port-swap,"threshold swap stage, GDS and sign-off",+7.9 (every mode met),0,+2.0 at FF (every mode met),0,0,"29,454, 58% of the core",port-swap.rst
dr24-flow,"global route (RTL of dr24-writeout, outline 313.2 x 187.92 um)",-51.9 (prim_valid and vtx_valid into the ingress clock gates; -59.9 at the clock tree),-1378,+1.8 at FF (-59.1 at the clock tree),0,not routed,"33,643, 58% of the core",dr24-flow.rst
port-spread,"swap stage with the interface spread, GDS and sign-off",+5.3 (every mode met),0,+2.0 at FF (every mode met),0,0,"29,454, 58% of the core",port-spread.rst
dr24-ingress,"global route (dr24-flow with the tiler ingress registers at the west pins)",+5.2 (vtx_data into the vertex head registers; -2.4 at the clock tree),0,+4.5 at FF (-68.4 at the clock tree),0,not routed,"33,618, 58% of the core",dr24-ingress.rst
dr24-signoff,"full flow from an empty build folder, GDS and sign-off (14-line write-out RTL, outline 313.2 x 187.92 um)",+7.9 (every mode met),0,"+0.13 in shift at FF, +2.0 in func (every mode met)",0,"0 router markers; sign-off drc: 1 V1.S.2 marker in 122 of 608 windows","33,643, 58% of the core",dr24-signoff.rst
dr24-final,"full flow from an empty build folder with the closure changes, GDS; sign-off run cut off by a shutdown",+6.7 flow (every mode met),0,"+3.0 in shift at FF, +4.0 in func (flow)",0,"0 router markers; no router V1 under 23 nm on the whole die; sign-off drc found no V1.S.2 marker in 122 of 608 windows","32,865",dr24-final.rst
dr24-rails,"full flow from an empty build folder with V1 every 0.54 um along the rails, GDS and sign-off: SIGNOFF PASS, no swap",+5.65 (every mode met),0,"+3.76 in shift at FF, +4.0 in func (every mode met)",0,"0 router markers; sign-off drc: no marker in 122 of 608 windows","32,865",dr24-rails.rst
eco-session,"both ECO rounds on run dr24-rails's routed database, each as repair, route and report sessions; same layout as dr24-rails",as dr24-rails,0,as dr24-rails,0,"0 router markers; DEF of both rounds equal to dr24-rails's",as dr24-rails,eco-session.rst
v1-pitch,"floorplan IR analysis with one V1 every 0.27 um along the rails (dr24-rails netlist); not kept",,,,,,"IR at 1.25 times: 1.22% VDD, 1.40% VSS (1.28% and 1.43% at 0.54 um)",v1-pitch.rst
rtl-mend,"global route of the mended RTL (commit b964d76) with the dr24-rails flow; detailed route stopped",-47.6 at global route (41 endpoints; -132.4 at the clock tree),"-1,169.3",+6.3 at FF,0,,"30,937 placed",rtl-mend.rst
ready-cone,"full flow of the mended RTL with the W ready cone held at placement (flow of commit 4f1dbf6), GDS and sign-off: SIGNOFF PASS",+6.37 (sign-off; +4.2 at global route),0,+1.89 (sign-off),0,"0 router markers after each route; sign-off drc passes","32,860",ready-cone.rst
mend-signoff,"make signoff from a clean checkout of 8fb8ae6, flow to GDS: every database equal to ready-cone's; hand-off, own checks and release on ready-cone's build: SIGNOFF PASS under the release bars, check-workload-stream open",as ready-cone (+6.37),0,as ready-cone (+1.89),0,"0 router markers; GDS equal to ready-cone's but for its dates","as ready-cone (32,860)",mend-signoff.rst
