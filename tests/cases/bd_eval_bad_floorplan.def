# Broken bd_eval floorplan for the floorplan check: lane 1 stands R0, the channel
# between lanes 0 and 1 is 14 um wide and ring_in_valid sits on the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bd_eval ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 558480 109350 ) ;
COMPONENTS 9 ;
    - u_lane0 qr_lane + FIXED ( 2160 2160 ) FN ;
    - u_lane1 qr_lane + FIXED ( 102560 2160 ) N ;
    - u_store.g_bank\[0\].u_ram fakeram7_256x256 + FIXED ( 191120 23184 ) FN ;
    - u_store.g_bank\[1\].u_ram fakeram7_256x256 + FIXED ( 248670 23184 ) N ;
    - u_store.g_bank\[2\].u_ram fakeram7_256x256 + FIXED ( 281920 23184 ) FN ;
    - u_store.g_bank\[3\].u_ram fakeram7_256x256 + FIXED ( 339470 23184 ) N ;
    - u_dispatch.u_queue.u_ram fakeram7_256x32 + FIXED ( 232254 2160 ) N ;
    - u_lane2 qr_lane + FIXED ( 374880 2160 ) N ;
    - u_lane3 qr_lane + FIXED ( 469920 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 54684 ) N ;
    - chest_valid + NET chest_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -16 -16 ) ( 16 16 ) + PLACED ( 228960 109350 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 558480 22160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 558480 32160 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - chest_valid ( PIN chest_valid ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
