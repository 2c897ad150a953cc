VERSION 5.8 ;
DESIGN ssb_part ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_acc/g_bank\[0\].u_collar/g_narrow.u_sram/u_mem fakeram_256x64 + PLACED ( 1080 172944 ) FN ;
    - u_acc/g_bank\[1\].u_collar/g_narrow.u_sram/u_mem fakeram_256x64 + PLACED ( 1080 130404 ) FN ;
    - u_acc/g_bank\[2\].u_collar/g_narrow.u_sram/u_mem fakeram_256x64 + PLACED ( 1080 87864 ) FN ;
    - u_acc/g_bank\[3\].u_collar/g_narrow.u_sram/u_mem fakeram_256x64 + PLACED ( 1080 45324 ) FN ;
    - u_engine/u_transpose/g_bank\[0\].u_collar/g_narrow.u_sram/u_mem fakeram_256x64 + PLACED ( 87608 108270 ) N ;
    - u_engine/u_transpose/g_bank\[1\].u_collar/g_narrow.u_sram/u_mem fakeram_256x64 + PLACED ( 87608 65730 ) N ;
END COMPONENTS
END DESIGN
