run,commit,stage reached,cells,core_clk WNS (ns),core_clk TNS (ns),hold WNS (ns),overflow,DRC markers,utilization (%),record
place-1,working tree before 17cdcf7,trial clock tree,"55,026 synthesized",+2.66,0.00,not run,not run,not run,45.0 start,2026-12-22-placement.rst
place-2,working tree before 65aad5c,trial clock tree,"58,572 synthesized",+1.184,0.00,not run,not run,not run,46.2 placed,2026-12-22-placement.rst
ci-65aad5c,65aad5c,placement,"54,053 synthesized; 56,244 placed",+1.832,0.00,not run,not run,not run,46.2 placed,2026-12-22-placement.rst
cov-781abbf,781abbf,coverage only,,,,,,,,
