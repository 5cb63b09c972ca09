run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
synth-banks,synthesis,,,,,,"9,090 standard cells (BANKS 4), 5,818 (BANKS 2)",synth-banks.rst
place-scan-enable,placement,+1 (scan enable held) / -278 (freed),-918225 (freed),,,,,place-scan-enable.rst
floorplan-ir,floorplan,,,,,,"24,752 (cells, taps and macros)",floorplan-ir.rst
place,detailed placement,0,0,+13.3 (ideal clocks),not routed,not routed,"25,102 (53.4% of the core)",place.rst
