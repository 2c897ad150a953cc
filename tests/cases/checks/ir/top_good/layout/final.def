VERSION 5.8 ;
DESIGN ssb_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_ingest/u_turn/g_bank\[0\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 142600 154560 ) FN ;
    - u_ingest/u_turn/g_bank\[1\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 142600 69480 ) FN ;
    - u_ingest/u_turn/g_bank\[2\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 173320 154560 ) N ;
    - u_ingest/u_turn/g_bank\[3\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 173320 69480 ) N ;
    - u_ingest/u_turn/g_bank\[4\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 191120 154560 ) FN ;
    - u_ingest/u_turn/g_bank\[5\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 191120 69480 ) FN ;
    - u_ingest/u_turn/g_bank\[6\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 221840 154560 ) N ;
    - u_ingest/u_turn/g_bank\[7\].u_collar/g_wide.u_sram/u_mem fakeram_256x128 + PLACED ( 221840 69480 ) N ;
END COMPONENTS
END DESIGN
