run,record,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,std-cell area (um2),cells,SLVT (%)
001,001-synth.rst,synthesis,0.000,0.000,-0.032,,,7145,47344,0.0
