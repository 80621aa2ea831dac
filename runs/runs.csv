run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells,note
standin,2026-12-25,before ef88094 (RTL not yet committed),place,,,,,,18518,135865,first netlist placed (build/flow/real); timing reports not kept; placer's own estimate -0.059 ns
place-66873c7,2026-12-25,66873c7,place,-0.0672,-0.7707,0.0087,371,,18546,133331,functional constraints in synthesis and repair; layout tool timing; overflow of a trial global route
cts-trial,2026-12-25,before 66873c7 (RTL not yet committed),cts,0.0196,0.0000,0.0100,,,18471,132496,functional constraints; placed -0.0125 ns; layout tool estimate from placement parasitics
place-flow-sdc,2026-12-25,8d68f35,place,-0.0773,-4.0967,0.0078,,,18358,129871,flow constraints; func by OpenROAD from the DEF; capture -0.0773 ns (before: about -0.9)
cts-apb-ports,2026-12-25,8d68f35 with the RTL fixes uncommitted,cts,-0.2741,-35.6991,0.0034,,,18730,133153,flow constraints before the APB port cut; repair table of the layout tool
place-3a3dc0e,2026-12-25,3a3dc0e,place,-0.0405,-0.2525,0.0016,,,18869,133993,flow constraints; func by OpenROAD from the DEF
grt-3a3dc0e,2026-12-25,3a3dc0e,global route,0.0226,0.0000,0.0101,716,,18869,133993,flow constraints with the APB port cut; layout tool timing with global-route parasitics; tree before repair -0.238 ns; not routed in detail
synth-lanes6,2026-12-25,before ef88094 (RTL not yet committed),synthesis,,,,,,,135897,unit boundaries kept to count cells by unit; LANES stays 6
