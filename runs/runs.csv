run,record,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,std-cell area (um2),cells,SLVT (%)
001,001-synth.rst,synthesis,0.000,0.000,-0.032,,,7145,47344,0.0
002,002-pin-access.rst,detailed route (stopped),,,,0,,,,0.0
003,003-routed.rst,GDS,0.0372,0.000,0.0095,0,0,9023,,0.0
004,004-signoff.rst,whole sign-off (IR failed),0.0391,0.000,0.0092,0,0,9023,47659,0.0
005,005-grid.rst,whole sign-off (pass),0.0353,0.000,0.0092,0,0,8981,47659,0.0
007,007-outline.rst,whole sign-off (stopped after 23 checks passed),0.0463,0.000,0.0132,0,0,9473,47659,0.0
008,008-release.rst,whole sign-off (drc failed: 7 V6 markers),0.0495,0.000,0.0124,0,7,8710,46140,0.0
009,009-release.rst,whole sign-off (pass),0.0495,0.000,0.0124,0,0,8710,46140,0.0
010,010-release.rst,whole sign-off (pass) and hand-off,0.0495,0.000,0.0124,0,0,8710,46140,0.0
011,011-eco.rst,ECO on release 1.0.1: whole sign-off (pass) and hand-off,0.0495,0.000,0.0124,0,0,8710,46082,0.0
012,012-fast-grade.rst,GDS at 1.4 GHz (third of three layouts; timing checks of sign-off only),0.0386,0.000,0.0118,0,0,,,18.3
013,013-release.rst,whole sign-off at 1.4 GHz (pass) and 1.2 GHz on one GDS,0.0356,0.000,0.0117,0,0,8953,47524,20.7
014,014-clean-checkout.rst,clean checkout: whole sign-off at 1.4 GHz (pass) and 1.2 GHz (pass) on one GDS and hand-off,0.0356,0.000,0.0117,0,0,8953,47524,20.7
015,015-tall-rebuilt.rst,tall layout of release 1.2 rebuilt (final DEF cabc99d6...) and make release-1.2,0.0333,0.000,0.0124,0,0,,,20.7
016,016-wide-layouts.rst,wide: placement without pair regions,-0.0471,-8.884,,,,,,
016,016-wide-layouts.rst,wide: placement with pair regions kept through legalization,-0.2829,-103.050,,,,,,
016,016-wide-layouts.rst,wide: first routed layout (final report),0.0080,0.000,0.0116,0,0,,,
016,016-wide-layouts.rst,wide: first routed layout (whole sign-off at 1.4 GHz: pass),0.0060,0.000,0.0111,0,0,9214,47524,
016,016-wide-layouts.rst,wide: revised floorplan after review (final report),0.0031,0.000,0.0117,0,0,,,
016,016-wide-layouts.rst,wide: copies' clocks delayed (whole sign-off at 1.4 GHz: all but record),0.0177,0.000,0.0107,0,0,9373,47524,27.3
017,017-clean-checkout.rst,clean checkout: both layouts signed off at 1.4 and 1.2 GHz (four passes) and the wide hand-off; figures of the wide layout at 1.4 GHz,0.0177,0.000,0.0107,0,0,9373,47524,27.3
018,018-memory-clocks.rst,tall: memory clock gates and threshold recovery (flow final report),0.0288,0.000,0.0117,0,0,,47698,12.0
018,018-memory-clocks.rst,wide: memory clock gates and threshold recovery (flow final report),0.0375,0.000,0.0124,0,0,,47698,12.8
019,019-clean-checkout.rst,clean checkout: tall layout signed off at 1.4 GHz (figures) and 1.2 GHz,0.0331,0.000,0.0116,0,0,8906,47698,12.0
019,019-clean-checkout.rst,clean checkout: wide layout signed off at 1.4 GHz (figures) and 1.2 GHz; own clock tree check fails at SS,0.0311,0.000,0.0122,0,0,9037,47698,12.8
020,020-clock-balance.rst,clean checkout with the clock balance stage: tall layout signed off at 1.4 GHz (figures) and 1.2 GHz; every own check passes,0.0339,0.000,0.0116,0,0,8907,47698,12.0
020,020-clock-balance.rst,clean checkout with the clock balance stage: wide layout signed off at 1.4 GHz (figures) and 1.2 GHz; every own check passes,0.0302,0.000,0.0119,0,0,9036,47698,12.8
021,021-spare-cells.rst,clean checkout with spare cells: tall layout built (flow final report),0.0370,0.000,0.0120,0,0,,47698,10.9
021,021-spare-cells.rst,clean checkout with spare cells: wide layout built; own clock tree check fails at SS (82.2 ps of 80); stopped,0.0352,0.000,0.0120,0,0,,47698,
022,022-clean-checkout.rst,clean checkout with spare cells: tall layout signed off at 1.4 GHz (figures),0.0367,0.000,0.0119,0,0,9243,47698,10.9
022,022-clean-checkout.rst,clean checkout with spare cells: wide layout signed off at 1.4 GHz (figures),0.0372,0.000,0.0115,0,0,9262,47698,12.5
023,023-reset-handshake.rst,clean checkout of 9f7d9c7 (handshake without the 20-cycle wait): both layouts built; stopped in the 1.4 GHz sign-off after review finding H3,,,,,,,,
023,023-reset-handshake.rst,clean checkout with the mended handshake: tall layout signed off at 1.4 GHz,0.0289,0.000,0.0117,0,0,9365,47670,11.1
023,023-reset-handshake.rst,clean checkout with the mended handshake: tall layout signed off at 1.2 GHz,0.1023,0.000,0.0117,0,0,9365,47670,11.1
023,023-reset-handshake.rst,clean checkout with the mended handshake: wide layout signed off at 1.4 GHz,0.0312,0.000,0.0120,0,0,9356,47670,13.1
023,023-reset-handshake.rst,clean checkout with the mended handshake: wide layout signed off at 1.2 GHz,0.0907,0.000,0.0120,0,0,9356,47670,13.1
