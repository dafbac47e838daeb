VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_merge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72576 57240 ) ;

COMPONENTS 4 ;
    - u_a_indexes.u_ram fakeram7_256x32 + FIXED ( 0 15216 ) FN ;
    - u_a_pointers.u_ram fakeram7_256x32 + FIXED ( 26514 15216 ) N ;
    - u_b_indexes.u_ram fakeram7_256x32 + FIXED ( 35964 15216 ) FN ;
    - u_b_pointers.u_ram fakeram7_256x32 + FIXED ( 64206 15216 ) N ;
END COMPONENTS

PINS 112 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -70560 -144 ) ( 16 144 )
        + LAYER M6 ( -16 -10944 ) ( 16 -10656 )
        + LAYER M6 ( -70560 -10944 ) ( 16 -10656 )
        + LAYER M6 ( -16 21456 ) ( 16 21744 )
        + LAYER M6 ( -70832 21456 ) ( -70800 21744 )
        + LAYER M6 ( -70832 21456 ) ( 16 21744 )
        + LAYER M6 ( -16 16056 ) ( 16 16344 )
        + LAYER M6 ( -70832 16056 ) ( -70800 16344 )
        + LAYER M6 ( -70832 16056 ) ( 16 16344 )
        + LAYER M6 ( -16 10656 ) ( 16 10944 )
        + LAYER M6 ( -70832 10656 ) ( -70800 10944 )
        + LAYER M6 ( -70832 10656 ) ( 16 10944 )
        + LAYER M6 ( -16 5256 ) ( 16 5544 )
        + LAYER M6 ( -70832 5256 ) ( -70800 5544 )
        + LAYER M6 ( -70832 5256 ) ( 16 5544 )
        + LAYER M6 ( -16 -5544 ) ( 16 -5256 )
        + LAYER M6 ( -70832 -5544 ) ( -70800 -5256 )
        + LAYER M6 ( -70832 -5544 ) ( 16 -5256 )
        + LAYER M6 ( -16 -16344 ) ( 16 -16056 )
        + LAYER M6 ( -70832 -16344 ) ( -70800 -16056 )
        + LAYER M6 ( -70832 -16344 ) ( 16 -16056 )
        + LAYER M6 ( -16 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -70832 -21744 ) ( -70800 -21456 )
        + LAYER M6 ( -70832 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -16 -27144 ) ( 16 -26856 )
        + LAYER M6 ( -70832 -27144 ) ( -70800 -26856 )
        + LAYER M6 ( -70832 -27144 ) ( 16 -26856 )
        + LAYER M6 ( -16 -32544 ) ( 16 -32256 )
        + LAYER M6 ( -70832 -32544 ) ( -70800 -32256 )
        + LAYER M6 ( -70832 -32544 ) ( 16 -32256 )
        + LAYER M2 ( -2 -18996 ) ( 16 -18978 )
        + LAYER M2 ( -70832 -18996 ) ( -70814 -18978 )
        + LAYER M2 ( -2 -19536 ) ( 16 -19518 )
        + LAYER M2 ( -70832 -19536 ) ( -70814 -19518 )
        + LAYER M2 ( -2 -20076 ) ( 16 -20058 )
        + LAYER M2 ( -70832 -20076 ) ( -70814 -20058 )
        + LAYER M2 ( -2 -20616 ) ( 16 -20598 )
        + LAYER M2 ( -70832 -20616 ) ( -70814 -20598 )
        + LAYER M2 ( -2 -21156 ) ( 16 -21138 )
        + LAYER M2 ( -70832 -21156 ) ( -70814 -21138 )
        + LAYER M2 ( -2 -21696 ) ( 16 -21678 )
        + LAYER M2 ( -70832 -21696 ) ( -70814 -21678 )
        + LAYER M2 ( -2 -22236 ) ( 16 -22218 )
        + LAYER M2 ( -70832 -22236 ) ( -70814 -22218 )
        + LAYER M2 ( -2 -22776 ) ( 16 -22758 )
        + LAYER M2 ( -70832 -22776 ) ( -70814 -22758 )
        + LAYER M2 ( -2 -23316 ) ( 16 -23298 )
        + LAYER M2 ( -70832 -23316 ) ( -70814 -23298 )
        + LAYER M2 ( -2 -23856 ) ( 16 -23838 )
        + LAYER M2 ( -70832 -23856 ) ( -70814 -23838 )
        + LAYER M2 ( -2 -24396 ) ( 16 -24378 )
        + LAYER M2 ( -70832 -24396 ) ( -70814 -24378 )
        + LAYER M2 ( -2 -24936 ) ( 16 -24918 )
        + LAYER M2 ( -70832 -24936 ) ( -70814 -24918 )
        + LAYER M2 ( -2 -25476 ) ( 16 -25458 )
        + LAYER M2 ( -70832 -25476 ) ( -70814 -25458 )
        + LAYER M2 ( -2 -26016 ) ( 16 -25998 )
        + LAYER M2 ( -70832 -26016 ) ( -70814 -25998 )
        + LAYER M2 ( -2 -26556 ) ( 16 -26538 )
        + LAYER M2 ( -70832 -26556 ) ( -70814 -26538 )
        + LAYER M2 ( -2 -27096 ) ( 16 -27078 )
        + LAYER M2 ( -70832 -27096 ) ( -70814 -27078 )
        + LAYER M2 ( -2 -27636 ) ( 16 -27618 )
        + LAYER M2 ( -70832 -27636 ) ( -70814 -27618 )
        + LAYER M2 ( -2 -28176 ) ( 16 -28158 )
        + LAYER M2 ( -70832 -28176 ) ( -70814 -28158 )
        + LAYER M2 ( -2 -28716 ) ( 16 -28698 )
        + LAYER M2 ( -70832 -28716 ) ( -70814 -28698 )
        + LAYER M2 ( -2 -29256 ) ( 16 -29238 )
        + LAYER M2 ( -70832 -29256 ) ( -70814 -29238 )
        + LAYER M2 ( -2 -29796 ) ( 16 -29778 )
        + LAYER M2 ( -70832 -29796 ) ( -70814 -29778 )
        + LAYER M2 ( -2 -30336 ) ( 16 -30318 )
        + LAYER M2 ( -70832 -30336 ) ( -70814 -30318 )
        + LAYER M2 ( -2 -30876 ) ( 16 -30858 )
        + LAYER M2 ( -70832 -30876 ) ( -70814 -30858 )
        + LAYER M2 ( -2 -31416 ) ( 16 -31398 )
        + LAYER M2 ( -70832 -31416 ) ( -70814 -31398 )
        + LAYER M2 ( -2 -31956 ) ( 16 -31938 )
        + LAYER M2 ( -70832 -31956 ) ( -70814 -31938 )
        + LAYER M2 ( -2 -32496 ) ( 16 -32478 )
        + LAYER M2 ( -70832 -32496 ) ( -70814 -32478 )
        + LAYER M2 ( -2 -33036 ) ( 16 -33018 )
        + LAYER M2 ( -70832 -33036 ) ( -70814 -33018 )
        + LAYER M1 ( -2 -18996 ) ( 16 -18978 )
        + LAYER M1 ( -70832 -18996 ) ( -70814 -18978 )
        + LAYER M1 ( -2 -19536 ) ( 16 -19518 )
        + LAYER M1 ( -70832 -19536 ) ( -70814 -19518 )
        + LAYER M1 ( -2 -20076 ) ( 16 -20058 )
        + LAYER M1 ( -70832 -20076 ) ( -70814 -20058 )
        + LAYER M1 ( -2 -20616 ) ( 16 -20598 )
        + LAYER M1 ( -70832 -20616 ) ( -70814 -20598 )
        + LAYER M1 ( -2 -21156 ) ( 16 -21138 )
        + LAYER M1 ( -70832 -21156 ) ( -70814 -21138 )
        + LAYER M1 ( -2 -21696 ) ( 16 -21678 )
        + LAYER M1 ( -70832 -21696 ) ( -70814 -21678 )
        + LAYER M1 ( -2 -22236 ) ( 16 -22218 )
        + LAYER M1 ( -70832 -22236 ) ( -70814 -22218 )
        + LAYER M1 ( -2 -22776 ) ( 16 -22758 )
        + LAYER M1 ( -70832 -22776 ) ( -70814 -22758 )
        + LAYER M1 ( -2 -23316 ) ( 16 -23298 )
        + LAYER M1 ( -70832 -23316 ) ( -70814 -23298 )
        + LAYER M1 ( -2 -23856 ) ( 16 -23838 )
        + LAYER M1 ( -70832 -23856 ) ( -70814 -23838 )
        + LAYER M1 ( -2 -24396 ) ( 16 -24378 )
        + LAYER M1 ( -70832 -24396 ) ( -70814 -24378 )
        + LAYER M1 ( -2 -24936 ) ( 16 -24918 )
        + LAYER M1 ( -70832 -24936 ) ( -70814 -24918 )
        + LAYER M1 ( -2 -25476 ) ( 16 -25458 )
        + LAYER M1 ( -70832 -25476 ) ( -70814 -25458 )
        + LAYER M1 ( -2 -26016 ) ( 16 -25998 )
        + LAYER M1 ( -70832 -26016 ) ( -70814 -25998 )
        + LAYER M1 ( -2 -26556 ) ( 16 -26538 )
        + LAYER M1 ( -70832 -26556 ) ( -70814 -26538 )
        + LAYER M1 ( -2 -27096 ) ( 16 -27078 )
        + LAYER M1 ( -70832 -27096 ) ( -70814 -27078 )
        + LAYER M1 ( -2 -27636 ) ( 16 -27618 )
        + LAYER M1 ( -70832 -27636 ) ( -70814 -27618 )
        + LAYER M1 ( -2 -28176 ) ( 16 -28158 )
        + LAYER M1 ( -70832 -28176 ) ( -70814 -28158 )
        + LAYER M1 ( -2 -28716 ) ( 16 -28698 )
        + LAYER M1 ( -70832 -28716 ) ( -70814 -28698 )
        + LAYER M1 ( -2 -29256 ) ( 16 -29238 )
        + LAYER M1 ( -70832 -29256 ) ( -70814 -29238 )
        + LAYER M1 ( -2 -29796 ) ( 16 -29778 )
        + LAYER M1 ( -70832 -29796 ) ( -70814 -29778 )
        + LAYER M1 ( -2 -30336 ) ( 16 -30318 )
        + LAYER M1 ( -70832 -30336 ) ( -70814 -30318 )
        + LAYER M1 ( -2 -30876 ) ( 16 -30858 )
        + LAYER M1 ( -70832 -30876 ) ( -70814 -30858 )
        + LAYER M1 ( -2 -31416 ) ( 16 -31398 )
        + LAYER M1 ( -70832 -31416 ) ( -70814 -31398 )
        + LAYER M1 ( -2 -31956 ) ( 16 -31938 )
        + LAYER M1 ( -70832 -31956 ) ( -70814 -31938 )
        + LAYER M1 ( -2 -32496 ) ( 16 -32478 )
        + LAYER M1 ( -70832 -32496 ) ( -70814 -32478 )
        + LAYER M1 ( -2 -33036 ) ( 16 -33018 )
        + LAYER M1 ( -70832 -33036 ) ( -70814 -33018 )
        + FIXED ( 70832 33297 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -70832 -144 ) ( -70800 144 )
        + LAYER M6 ( -70832 -144 ) ( 16 144 )
        + LAYER M6 ( -16 -5544 ) ( 16 -5256 )
        + LAYER M6 ( -70832 -5544 ) ( -70800 -5256 )
        + LAYER M6 ( -70832 -5544 ) ( 16 -5256 )
        + LAYER M6 ( -16 -10944 ) ( 16 -10656 )
        + LAYER M6 ( -70832 -10944 ) ( -70800 -10656 )
        + LAYER M6 ( -70832 -10944 ) ( 16 -10656 )
        + LAYER M6 ( -16 -16344 ) ( 16 -16056 )
        + LAYER M6 ( -70832 -16344 ) ( -70800 -16056 )
        + LAYER M6 ( -70832 -16344 ) ( 16 -16056 )
        + LAYER M6 ( -16 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -70832 -21744 ) ( -70800 -21456 )
        + LAYER M6 ( -70832 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -16 -27144 ) ( 16 -26856 )
        + LAYER M6 ( -70832 -27144 ) ( -70800 -26856 )
        + LAYER M6 ( -70832 -27144 ) ( 16 -26856 )
        + LAYER M6 ( -16 -32544 ) ( 16 -32256 )
        + LAYER M6 ( -70832 -32544 ) ( -70800 -32256 )
        + LAYER M6 ( -70832 -32544 ) ( 16 -32256 )
        + LAYER M6 ( -16 -37944 ) ( 16 -37656 )
        + LAYER M6 ( -70832 -37944 ) ( -70800 -37656 )
        + LAYER M6 ( -70832 -37944 ) ( 16 -37656 )
        + LAYER M6 ( -16 -43344 ) ( 16 -43056 )
        + LAYER M6 ( -70832 -43344 ) ( -70800 -43056 )
        + LAYER M6 ( -70832 -43344 ) ( 16 -43056 )
        + LAYER M6 ( -16 -48744 ) ( 16 -48456 )
        + LAYER M6 ( -70832 -48744 ) ( -70800 -48456 )
        + LAYER M6 ( -70832 -48744 ) ( 16 -48456 )
        + LAYER M6 ( -16 -54144 ) ( 16 -53856 )
        + LAYER M6 ( -70832 -54144 ) ( -70800 -53856 )
        + LAYER M6 ( -70832 -54144 ) ( 16 -53856 )
        + LAYER M2 ( -2 -39942 ) ( 16 -39924 )
        + LAYER M2 ( -70832 -39942 ) ( -70814 -39924 )
        + LAYER M2 ( -2 -40482 ) ( 16 -40464 )
        + LAYER M2 ( -70832 -40482 ) ( -70814 -40464 )
        + LAYER M2 ( -2 -41022 ) ( 16 -41004 )
        + LAYER M2 ( -70832 -41022 ) ( -70814 -41004 )
        + LAYER M2 ( -2 -41562 ) ( 16 -41544 )
        + LAYER M2 ( -70832 -41562 ) ( -70814 -41544 )
        + LAYER M2 ( -2 -42102 ) ( 16 -42084 )
        + LAYER M2 ( -70832 -42102 ) ( -70814 -42084 )
        + LAYER M2 ( -2 -42642 ) ( 16 -42624 )
        + LAYER M2 ( -70832 -42642 ) ( -70814 -42624 )
        + LAYER M2 ( -2 -43182 ) ( 16 -43164 )
        + LAYER M2 ( -70832 -43182 ) ( -70814 -43164 )
        + LAYER M2 ( -2 -43722 ) ( 16 -43704 )
        + LAYER M2 ( -70832 -43722 ) ( -70814 -43704 )
        + LAYER M2 ( -2 -44262 ) ( 16 -44244 )
        + LAYER M2 ( -70832 -44262 ) ( -70814 -44244 )
        + LAYER M2 ( -2 -44802 ) ( 16 -44784 )
        + LAYER M2 ( -70832 -44802 ) ( -70814 -44784 )
        + LAYER M2 ( -2 -45342 ) ( 16 -45324 )
        + LAYER M2 ( -70832 -45342 ) ( -70814 -45324 )
        + LAYER M2 ( -2 -45882 ) ( 16 -45864 )
        + LAYER M2 ( -70832 -45882 ) ( -70814 -45864 )
        + LAYER M2 ( -2 -46422 ) ( 16 -46404 )
        + LAYER M2 ( -70832 -46422 ) ( -70814 -46404 )
        + LAYER M2 ( -2 -46962 ) ( 16 -46944 )
        + LAYER M2 ( -70832 -46962 ) ( -70814 -46944 )
        + LAYER M2 ( -2 -47502 ) ( 16 -47484 )
        + LAYER M2 ( -70832 -47502 ) ( -70814 -47484 )
        + LAYER M2 ( -2 -48042 ) ( 16 -48024 )
        + LAYER M2 ( -70832 -48042 ) ( -70814 -48024 )
        + LAYER M2 ( -2 -48582 ) ( 16 -48564 )
        + LAYER M2 ( -70832 -48582 ) ( -70814 -48564 )
        + LAYER M2 ( -2 -49122 ) ( 16 -49104 )
        + LAYER M2 ( -70832 -49122 ) ( -70814 -49104 )
        + LAYER M2 ( -2 -49662 ) ( 16 -49644 )
        + LAYER M2 ( -70832 -49662 ) ( -70814 -49644 )
        + LAYER M2 ( -2 -50202 ) ( 16 -50184 )
        + LAYER M2 ( -70832 -50202 ) ( -70814 -50184 )
        + LAYER M2 ( -2 -50742 ) ( 16 -50724 )
        + LAYER M2 ( -70832 -50742 ) ( -70814 -50724 )
        + LAYER M2 ( -2 -51282 ) ( 16 -51264 )
        + LAYER M2 ( -70832 -51282 ) ( -70814 -51264 )
        + LAYER M2 ( -2 -51822 ) ( 16 -51804 )
        + LAYER M2 ( -70832 -51822 ) ( -70814 -51804 )
        + LAYER M2 ( -2 -52362 ) ( 16 -52344 )
        + LAYER M2 ( -70832 -52362 ) ( -70814 -52344 )
        + LAYER M2 ( -2 -52902 ) ( 16 -52884 )
        + LAYER M2 ( -70832 -52902 ) ( -70814 -52884 )
        + LAYER M2 ( -2 -53442 ) ( 16 -53424 )
        + LAYER M2 ( -70832 -53442 ) ( -70814 -53424 )
        + LAYER M2 ( -2 -53982 ) ( 16 -53964 )
        + LAYER M2 ( -70832 -53982 ) ( -70814 -53964 )
        + LAYER M2 ( -2 -54522 ) ( 16 -54504 )
        + LAYER M2 ( -70832 -54522 ) ( -70814 -54504 )
        + LAYER M1 ( -2 -39942 ) ( 16 -39924 )
        + LAYER M1 ( -70832 -39942 ) ( -70814 -39924 )
        + LAYER M1 ( -2 -40482 ) ( 16 -40464 )
        + LAYER M1 ( -70832 -40482 ) ( -70814 -40464 )
        + LAYER M1 ( -2 -41022 ) ( 16 -41004 )
        + LAYER M1 ( -70832 -41022 ) ( -70814 -41004 )
        + LAYER M1 ( -2 -41562 ) ( 16 -41544 )
        + LAYER M1 ( -70832 -41562 ) ( -70814 -41544 )
        + LAYER M1 ( -2 -42102 ) ( 16 -42084 )
        + LAYER M1 ( -70832 -42102 ) ( -70814 -42084 )
        + LAYER M1 ( -2 -42642 ) ( 16 -42624 )
        + LAYER M1 ( -70832 -42642 ) ( -70814 -42624 )
        + LAYER M1 ( -2 -43182 ) ( 16 -43164 )
        + LAYER M1 ( -70832 -43182 ) ( -70814 -43164 )
        + LAYER M1 ( -2 -43722 ) ( 16 -43704 )
        + LAYER M1 ( -70832 -43722 ) ( -70814 -43704 )
        + LAYER M1 ( -2 -44262 ) ( 16 -44244 )
        + LAYER M1 ( -70832 -44262 ) ( -70814 -44244 )
        + LAYER M1 ( -2 -44802 ) ( 16 -44784 )
        + LAYER M1 ( -70832 -44802 ) ( -70814 -44784 )
        + LAYER M1 ( -2 -45342 ) ( 16 -45324 )
        + LAYER M1 ( -70832 -45342 ) ( -70814 -45324 )
        + LAYER M1 ( -2 -45882 ) ( 16 -45864 )
        + LAYER M1 ( -70832 -45882 ) ( -70814 -45864 )
        + LAYER M1 ( -2 -46422 ) ( 16 -46404 )
        + LAYER M1 ( -70832 -46422 ) ( -70814 -46404 )
        + LAYER M1 ( -2 -46962 ) ( 16 -46944 )
        + LAYER M1 ( -70832 -46962 ) ( -70814 -46944 )
        + LAYER M1 ( -2 -47502 ) ( 16 -47484 )
        + LAYER M1 ( -70832 -47502 ) ( -70814 -47484 )
        + LAYER M1 ( -2 -48042 ) ( 16 -48024 )
        + LAYER M1 ( -70832 -48042 ) ( -70814 -48024 )
        + LAYER M1 ( -2 -48582 ) ( 16 -48564 )
        + LAYER M1 ( -70832 -48582 ) ( -70814 -48564 )
        + LAYER M1 ( -2 -49122 ) ( 16 -49104 )
        + LAYER M1 ( -70832 -49122 ) ( -70814 -49104 )
        + LAYER M1 ( -2 -49662 ) ( 16 -49644 )
        + LAYER M1 ( -70832 -49662 ) ( -70814 -49644 )
        + LAYER M1 ( -2 -50202 ) ( 16 -50184 )
        + LAYER M1 ( -70832 -50202 ) ( -70814 -50184 )
        + LAYER M1 ( -2 -50742 ) ( 16 -50724 )
        + LAYER M1 ( -70832 -50742 ) ( -70814 -50724 )
        + LAYER M1 ( -2 -51282 ) ( 16 -51264 )
        + LAYER M1 ( -70832 -51282 ) ( -70814 -51264 )
        + LAYER M1 ( -2 -51822 ) ( 16 -51804 )
        + LAYER M1 ( -70832 -51822 ) ( -70814 -51804 )
        + LAYER M1 ( -2 -52362 ) ( 16 -52344 )
        + LAYER M1 ( -70832 -52362 ) ( -70814 -52344 )
        + LAYER M1 ( -2 -52902 ) ( 16 -52884 )
        + LAYER M1 ( -70832 -52902 ) ( -70814 -52884 )
        + LAYER M1 ( -2 -53442 ) ( 16 -53424 )
        + LAYER M1 ( -70832 -53442 ) ( -70814 -53424 )
        + LAYER M1 ( -2 -53982 ) ( 16 -53964 )
        + LAYER M1 ( -70832 -53982 ) ( -70814 -53964 )
        + LAYER M1 ( -2 -54522 ) ( 16 -54504 )
        + LAYER M1 ( -70832 -54522 ) ( -70814 -54504 )
        + FIXED ( 70832 54513 ) N ;
    - a_rows[0] + NET a_rows[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 35728 ) N ;
    - a_rows[1] + NET a_rows[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 35856 ) N ;
    - a_rows[2] + NET a_rows[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 36112 ) N ;
    - a_rows[3] + NET a_rows[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 36368 ) N ;
    - a_rows[4] + NET a_rows[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 36624 ) N ;
    - a_rows[5] + NET a_rows[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 36880 ) N ;
    - a_rows[6] + NET a_rows[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 37136 ) N ;
    - a_rows[7] + NET a_rows[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 37392 ) N ;
    - a_rows[8] + NET a_rows[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 37648 ) N ;
    - busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 58380 57140 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 35436 100 ) N ;
    - pair_a_addr[0] + NET pair_a_addr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 46764 57140 ) N ;
    - pair_a_addr[1] + NET pair_a_addr[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 47100 57140 ) N ;
    - pair_a_addr[2] + NET pair_a_addr[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 47436 57140 ) N ;
    - pair_a_addr[3] + NET pair_a_addr[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 47772 57140 ) N ;
    - pair_a_addr[4] + NET pair_a_addr[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 48108 57140 ) N ;
    - pair_a_addr[5] + NET pair_a_addr[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 48444 57140 ) N ;
    - pair_a_addr[6] + NET pair_a_addr[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 49260 57140 ) N ;
    - pair_a_addr[7] + NET pair_a_addr[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 49596 57140 ) N ;
    - pair_a_addr[8] + NET pair_a_addr[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 49932 57140 ) N ;
    - pair_b_addr[0] + NET pair_b_addr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50268 57140 ) N ;
    - pair_b_addr[1] + NET pair_b_addr[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50604 57140 ) N ;
    - pair_b_addr[2] + NET pair_b_addr[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50940 57140 ) N ;
    - pair_b_addr[3] + NET pair_b_addr[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 51276 57140 ) N ;
    - pair_b_addr[4] + NET pair_b_addr[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 51612 57140 ) N ;
    - pair_b_addr[5] + NET pair_b_addr[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 51948 57140 ) N ;
    - pair_b_addr[6] + NET pair_b_addr[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 52284 57140 ) N ;
    - pair_b_addr[7] + NET pair_b_addr[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 52620 57140 ) N ;
    - pair_b_addr[8] + NET pair_b_addr[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 52956 57140 ) N ;
    - pair_b_addr[9] + NET pair_b_addr[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 53292 57140 ) N ;
    - pair_col[0] + NET pair_col[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 53628 57140 ) N ;
    - pair_col[1] + NET pair_col[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 53964 57140 ) N ;
    - pair_col[2] + NET pair_col[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 54684 57140 ) N ;
    - pair_col[3] + NET pair_col[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 55020 57140 ) N ;
    - pair_col[4] + NET pair_col[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 55356 57140 ) N ;
    - pair_col[5] + NET pair_col[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 55692 57140 ) N ;
    - pair_col[6] + NET pair_col[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 56028 57140 ) N ;
    - pair_end + NET pair_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 56364 57140 ) N ;
    - pair_ready + NET pair_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 56700 57140 ) N ;
    - pair_refused + NET pair_refused + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 57036 57140 ) N ;
    - pair_row[0] + NET pair_row[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 57372 57140 ) N ;
    - pair_row[1] + NET pair_row[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 57708 57140 ) N ;
    - pair_valid + NET pair_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 58044 57140 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 36396 100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 37356 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 38460 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 39420 100 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 40380 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 41340 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 42300 100 ) N ;
    - win_count[0] + NET win_count[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 30480 ) N ;
    - win_count[1] + NET win_count[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 30736 ) N ;
    - win_count[2] + NET win_count[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 30992 ) N ;
    - win_count[3] + NET win_count[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 31248 ) N ;
    - win_count[4] + NET win_count[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 31504 ) N ;
    - win_count[5] + NET win_count[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 31760 ) N ;
    - win_count[6] + NET win_count[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 32016 ) N ;
    - win_count[7] + NET win_count[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 32272 ) N ;
    - win_count[8] + NET win_count[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 32528 ) N ;
    - win_count[9] + NET win_count[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 33552 ) N ;
    - win_number[0] + NET win_number[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 33808 ) N ;
    - win_number[1] + NET win_number[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 34064 ) N ;
    - win_number[2] + NET win_number[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 34320 ) N ;
    - win_number[3] + NET win_number[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 34576 ) N ;
    - win_number[4] + NET win_number[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 34832 ) N ;
    - win_number[5] + NET win_number[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 35088 ) N ;
    - win_start + NET win_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 35344 ) N ;
    - wr_addr[0] + NET wr_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 18000 ) N ;
    - wr_addr[1] + NET wr_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 18256 ) N ;
    - wr_addr[2] + NET wr_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 18512 ) N ;
    - wr_addr[3] + NET wr_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 18768 ) N ;
    - wr_addr[4] + NET wr_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 19024 ) N ;
    - wr_addr[5] + NET wr_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 19280 ) N ;
    - wr_addr[6] + NET wr_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 19536 ) N ;
    - wr_addr[7] + NET wr_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 19792 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 20048 ) N ;
    - wr_data[10] + NET wr_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 23248 ) N ;
    - wr_data[11] + NET wr_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 23504 ) N ;
    - wr_data[12] + NET wr_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 23760 ) N ;
    - wr_data[13] + NET wr_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 24016 ) N ;
    - wr_data[14] + NET wr_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 24272 ) N ;
    - wr_data[15] + NET wr_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 24528 ) N ;
    - wr_data[16] + NET wr_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 24784 ) N ;
    - wr_data[17] + NET wr_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 25040 ) N ;
    - wr_data[18] + NET wr_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 25296 ) N ;
    - wr_data[19] + NET wr_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 25552 ) N ;
    - wr_data[1] + NET wr_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 20304 ) N ;
    - wr_data[20] + NET wr_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 25808 ) N ;
    - wr_data[21] + NET wr_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 26064 ) N ;
    - wr_data[22] + NET wr_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 26320 ) N ;
    - wr_data[23] + NET wr_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 26576 ) N ;
    - wr_data[24] + NET wr_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 26832 ) N ;
    - wr_data[25] + NET wr_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 27088 ) N ;
    - wr_data[26] + NET wr_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 28176 ) N ;
    - wr_data[27] + NET wr_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 28432 ) N ;
    - wr_data[28] + NET wr_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 28688 ) N ;
    - wr_data[29] + NET wr_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 28944 ) N ;
    - wr_data[2] + NET wr_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 20560 ) N ;
    - wr_data[30] + NET wr_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 29200 ) N ;
    - wr_data[31] + NET wr_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 29456 ) N ;
    - wr_data[3] + NET wr_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 20816 ) N ;
    - wr_data[4] + NET wr_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 21072 ) N ;
    - wr_data[5] + NET wr_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 21328 ) N ;
    - wr_data[6] + NET wr_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 21584 ) N ;
    - wr_data[7] + NET wr_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 21840 ) N ;
    - wr_data[8] + NET wr_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 22736 ) N ;
    - wr_data[9] + NET wr_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 22992 ) N ;
    - wr_sel[0] + NET wr_sel[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 29712 ) N ;
    - wr_sel[1] + NET wr_sel[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 29968 ) N ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 30224 ) N ;
END PINS

END DESIGN
