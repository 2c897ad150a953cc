# Bump feed points of the top's supply nets
# Written by flow/bumps.tcl from the outline and the M9 straps (make top-pdn);
# the committed copy must equal the built one.
[power]
sources.VDD = [["M9", 30.080, 18.000], ["M9", 30.080, 20.000], ["M9", 30.080, 22.000], ["M9", 30.080, 24.000], ["M9", 30.080, 26.000], ["M9", 30.080, 28.000], ["M9", 30.080, 30.000], ["M9", 30.080, 32.000], ["M9", 22.080, 18.000], ["M9", 22.080, 20.000], ["M9", 22.080, 22.000], ["M9", 22.080, 24.000], ["M9", 22.080, 26.000], ["M9", 22.080, 28.000], ["M9", 22.080, 30.000], ["M9", 22.080, 32.000], ["M9", 30.080, 118.000], ["M9", 30.080, 120.000], ["M9", 30.080, 122.000], ["M9", 30.080, 124.000], ["M9", 30.080, 126.000], ["M9", 30.080, 128.000], ["M9", 30.080, 130.000], ["M9", 30.080, 132.000], ["M9", 22.080, 118.000], ["M9", 22.080, 120.000], ["M9", 22.080, 122.000], ["M9", 22.080, 124.000], ["M9", 22.080, 126.000], ["M9", 22.080, 128.000], ["M9", 22.080, 130.000], ["M9", 22.080, 132.000], ["M9", 30.080, 218.000], ["M9", 30.080, 220.000], ["M9", 30.080, 222.000], ["M9", 30.080, 224.000], ["M9", 30.080, 226.000], ["M9", 30.080, 228.000], ["M9", 30.080, 230.000], ["M9", 30.080, 232.000], ["M9", 22.080, 218.000], ["M9", 22.080, 220.000], ["M9", 22.080, 222.000], ["M9", 22.080, 224.000], ["M9", 22.080, 226.000], ["M9", 22.080, 228.000], ["M9", 22.080, 230.000], ["M9", 22.080, 232.000], ["M9", 30.080, 318.000], ["M9", 30.080, 320.000], ["M9", 30.080, 322.000], ["M9", 30.080, 324.000], ["M9", 30.080, 326.000], ["M9", 30.080, 328.000], ["M9", 30.080, 330.000], ["M9", 30.080, 332.000], ["M9", 22.080, 318.000], ["M9", 22.080, 320.000], ["M9", 22.080, 322.000], ["M9", 22.080, 324.000], ["M9", 22.080, 326.000], ["M9", 22.080, 328.000], ["M9", 22.080, 330.000], ["M9", 22.080, 332.000], ["M9", 30.080, 418.000], ["M9", 30.080, 420.000], ["M9", 30.080, 422.000], ["M9", 30.080, 424.000], ["M9", 30.080, 426.000], ["M9", 30.080, 428.000], ["M9", 30.080, 430.000], ["M9", 30.080, 432.000], ["M9", 22.080, 418.000], ["M9", 22.080, 420.000], ["M9", 22.080, 422.000], ["M9", 22.080, 424.000], ["M9", 22.080, 426.000], ["M9", 22.080, 428.000], ["M9", 22.080, 430.000], ["M9", 22.080, 432.000], ["M9", 78.080, 68.000], ["M9", 78.080, 70.000], ["M9", 78.080, 72.000], ["M9", 78.080, 74.000], ["M9", 78.080, 76.000], ["M9", 78.080, 78.000], ["M9", 78.080, 80.000], ["M9", 78.080, 82.000], ["M9", 70.080, 68.000], ["M9", 70.080, 70.000], ["M9", 70.080, 72.000], ["M9", 70.080, 74.000], ["M9", 70.080, 76.000], ["M9", 70.080, 78.000], ["M9", 70.080, 80.000], ["M9", 70.080, 82.000], ["M9", 78.080, 168.000], ["M9", 78.080, 170.000], ["M9", 78.080, 172.000], ["M9", 78.080, 174.000], ["M9", 78.080, 176.000], ["M9", 78.080, 178.000], ["M9", 78.080, 180.000], ["M9", 78.080, 182.000], ["M9", 70.080, 168.000], ["M9", 70.080, 170.000], ["M9", 70.080, 172.000], ["M9", 70.080, 174.000], ["M9", 70.080, 176.000], ["M9", 70.080, 178.000], ["M9", 70.080, 180.000], ["M9", 70.080, 182.000], ["M9", 78.080, 268.000], ["M9", 78.080, 270.000], ["M9", 78.080, 272.000], ["M9", 78.080, 274.000], ["M9", 78.080, 276.000], ["M9", 78.080, 278.000], ["M9", 78.080, 280.000], ["M9", 78.080, 282.000], ["M9", 70.080, 268.000], ["M9", 70.080, 270.000], ["M9", 70.080, 272.000], ["M9", 70.080, 274.000], ["M9", 70.080, 276.000], ["M9", 70.080, 278.000], ["M9", 70.080, 280.000], ["M9", 70.080, 282.000], ["M9", 78.080, 368.000], ["M9", 78.080, 370.000], ["M9", 78.080, 372.000], ["M9", 78.080, 374.000], ["M9", 78.080, 376.000], ["M9", 78.080, 378.000], ["M9", 78.080, 380.000], ["M9", 78.080, 382.000], ["M9", 70.080, 368.000], ["M9", 70.080, 370.000], ["M9", 70.080, 372.000], ["M9", 70.080, 374.000], ["M9", 70.080, 376.000], ["M9", 70.080, 378.000], ["M9", 70.080, 380.000], ["M9", 70.080, 382.000], ["M9", 78.080, 468.000], ["M9", 78.080, 470.000], ["M9", 78.080, 472.000], ["M9", 78.080, 474.000], ["M9", 78.080, 476.000], ["M9", 78.080, 478.000], ["M9", 78.080, 480.000], ["M9", 78.080, 482.000], ["M9", 70.080, 468.000], ["M9", 70.080, 470.000], ["M9", 70.080, 472.000], ["M9", 70.080, 474.000], ["M9", 70.080, 476.000], ["M9", 70.080, 478.000], ["M9", 70.080, 480.000], ["M9", 70.080, 482.000], ["M9", 126.080, 18.000], ["M9", 126.080, 20.000], ["M9", 126.080, 22.000], ["M9", 126.080, 24.000], ["M9", 126.080, 26.000], ["M9", 126.080, 28.000], ["M9", 126.080, 30.000], ["M9", 126.080, 32.000], ["M9", 118.080, 18.000], ["M9", 118.080, 20.000], ["M9", 118.080, 22.000], ["M9", 118.080, 24.000], ["M9", 118.080, 26.000], ["M9", 118.080, 28.000], ["M9", 118.080, 30.000], ["M9", 118.080, 32.000], ["M9", 126.080, 118.000], ["M9", 126.080, 120.000], ["M9", 126.080, 122.000], ["M9", 126.080, 124.000], ["M9", 126.080, 126.000], ["M9", 126.080, 128.000], ["M9", 126.080, 130.000], ["M9", 126.080, 132.000], ["M9", 118.080, 118.000], ["M9", 118.080, 120.000], ["M9", 118.080, 122.000], ["M9", 118.080, 124.000], ["M9", 118.080, 126.000], ["M9", 118.080, 128.000], ["M9", 118.080, 130.000], ["M9", 118.080, 132.000], ["M9", 126.080, 218.000], ["M9", 126.080, 220.000], ["M9", 126.080, 222.000], ["M9", 126.080, 224.000], ["M9", 126.080, 226.000], ["M9", 126.080, 228.000], ["M9", 126.080, 230.000], ["M9", 126.080, 232.000], ["M9", 118.080, 218.000], ["M9", 118.080, 220.000], ["M9", 118.080, 222.000], ["M9", 118.080, 224.000], ["M9", 118.080, 226.000], ["M9", 118.080, 228.000], ["M9", 118.080, 230.000], ["M9", 118.080, 232.000], ["M9", 126.080, 318.000], ["M9", 126.080, 320.000], ["M9", 126.080, 322.000], ["M9", 126.080, 324.000], ["M9", 126.080, 326.000], ["M9", 126.080, 328.000], ["M9", 126.080, 330.000], ["M9", 126.080, 332.000], ["M9", 118.080, 318.000], ["M9", 118.080, 320.000], ["M9", 118.080, 322.000], ["M9", 118.080, 324.000], ["M9", 118.080, 326.000], ["M9", 118.080, 328.000], ["M9", 118.080, 330.000], ["M9", 118.080, 332.000], ["M9", 126.080, 418.000], ["M9", 126.080, 420.000], ["M9", 126.080, 422.000], ["M9", 126.080, 424.000], ["M9", 126.080, 426.000], ["M9", 126.080, 428.000], ["M9", 126.080, 430.000], ["M9", 126.080, 432.000], ["M9", 118.080, 418.000], ["M9", 118.080, 420.000], ["M9", 118.080, 422.000], ["M9", 118.080, 424.000], ["M9", 118.080, 426.000], ["M9", 118.080, 428.000], ["M9", 118.080, 430.000], ["M9", 118.080, 432.000], ["M9", 182.080, 68.000], ["M9", 182.080, 70.000], ["M9", 182.080, 72.000], ["M9", 182.080, 74.000], ["M9", 182.080, 76.000], ["M9", 182.080, 78.000], ["M9", 182.080, 80.000], ["M9", 182.080, 82.000], ["M9", 174.080, 68.000], ["M9", 174.080, 70.000], ["M9", 174.080, 72.000], ["M9", 174.080, 74.000], ["M9", 174.080, 76.000], ["M9", 174.080, 78.000], ["M9", 174.080, 80.000], ["M9", 174.080, 82.000], ["M9", 182.080, 168.000], ["M9", 182.080, 170.000], ["M9", 182.080, 172.000], ["M9", 182.080, 174.000], ["M9", 182.080, 176.000], ["M9", 182.080, 178.000], ["M9", 182.080, 180.000], ["M9", 182.080, 182.000], ["M9", 174.080, 168.000], ["M9", 174.080, 170.000], ["M9", 174.080, 172.000], ["M9", 174.080, 174.000], ["M9", 174.080, 176.000], ["M9", 174.080, 178.000], ["M9", 174.080, 180.000], ["M9", 174.080, 182.000], ["M9", 182.080, 268.000], ["M9", 182.080, 270.000], ["M9", 182.080, 272.000], ["M9", 182.080, 274.000], ["M9", 182.080, 276.000], ["M9", 182.080, 278.000], ["M9", 182.080, 280.000], ["M9", 182.080, 282.000], ["M9", 174.080, 268.000], ["M9", 174.080, 270.000], ["M9", 174.080, 272.000], ["M9", 174.080, 274.000], ["M9", 174.080, 276.000], ["M9", 174.080, 278.000], ["M9", 174.080, 280.000], ["M9", 174.080, 282.000], ["M9", 182.080, 368.000], ["M9", 182.080, 370.000], ["M9", 182.080, 372.000], ["M9", 182.080, 374.000], ["M9", 182.080, 376.000], ["M9", 182.080, 378.000], ["M9", 182.080, 380.000], ["M9", 182.080, 382.000], ["M9", 174.080, 368.000], ["M9", 174.080, 370.000], ["M9", 174.080, 372.000], ["M9", 174.080, 374.000], ["M9", 174.080, 376.000], ["M9", 174.080, 378.000], ["M9", 174.080, 380.000], ["M9", 174.080, 382.000], ["M9", 182.080, 468.000], ["M9", 182.080, 470.000], ["M9", 182.080, 472.000], ["M9", 182.080, 474.000], ["M9", 182.080, 476.000], ["M9", 182.080, 478.000], ["M9", 182.080, 480.000], ["M9", 182.080, 482.000], ["M9", 174.080, 468.000], ["M9", 174.080, 470.000], ["M9", 174.080, 472.000], ["M9", 174.080, 474.000], ["M9", 174.080, 476.000], ["M9", 174.080, 478.000], ["M9", 174.080, 480.000], ["M9", 174.080, 482.000], ["M9", 230.080, 18.000], ["M9", 230.080, 20.000], ["M9", 230.080, 22.000], ["M9", 230.080, 24.000], ["M9", 230.080, 26.000], ["M9", 230.080, 28.000], ["M9", 230.080, 30.000], ["M9", 230.080, 32.000], ["M9", 222.080, 18.000], ["M9", 222.080, 20.000], ["M9", 222.080, 22.000], ["M9", 222.080, 24.000], ["M9", 222.080, 26.000], ["M9", 222.080, 28.000], ["M9", 222.080, 30.000], ["M9", 222.080, 32.000], ["M9", 230.080, 118.000], ["M9", 230.080, 120.000], ["M9", 230.080, 122.000], ["M9", 230.080, 124.000], ["M9", 230.080, 126.000], ["M9", 230.080, 128.000], ["M9", 230.080, 130.000], ["M9", 230.080, 132.000], ["M9", 222.080, 118.000], ["M9", 222.080, 120.000], ["M9", 222.080, 122.000], ["M9", 222.080, 124.000], ["M9", 222.080, 126.000], ["M9", 222.080, 128.000], ["M9", 222.080, 130.000], ["M9", 222.080, 132.000], ["M9", 230.080, 218.000], ["M9", 230.080, 220.000], ["M9", 230.080, 222.000], ["M9", 230.080, 224.000], ["M9", 230.080, 226.000], ["M9", 230.080, 228.000], ["M9", 230.080, 230.000], ["M9", 230.080, 232.000], ["M9", 222.080, 218.000], ["M9", 222.080, 220.000], ["M9", 222.080, 222.000], ["M9", 222.080, 224.000], ["M9", 222.080, 226.000], ["M9", 222.080, 228.000], ["M9", 222.080, 230.000], ["M9", 222.080, 232.000], ["M9", 230.080, 318.000], ["M9", 230.080, 320.000], ["M9", 230.080, 322.000], ["M9", 230.080, 324.000], ["M9", 230.080, 326.000], ["M9", 230.080, 328.000], ["M9", 230.080, 330.000], ["M9", 230.080, 332.000], ["M9", 222.080, 318.000], ["M9", 222.080, 320.000], ["M9", 222.080, 322.000], ["M9", 222.080, 324.000], ["M9", 222.080, 326.000], ["M9", 222.080, 328.000], ["M9", 222.080, 330.000], ["M9", 222.080, 332.000], ["M9", 230.080, 418.000], ["M9", 230.080, 420.000], ["M9", 230.080, 422.000], ["M9", 230.080, 424.000], ["M9", 230.080, 426.000], ["M9", 230.080, 428.000], ["M9", 230.080, 430.000], ["M9", 230.080, 432.000], ["M9", 222.080, 418.000], ["M9", 222.080, 420.000], ["M9", 222.080, 422.000], ["M9", 222.080, 424.000], ["M9", 222.080, 426.000], ["M9", 222.080, 428.000], ["M9", 222.080, 430.000], ["M9", 222.080, 432.000], ["M9", 278.080, 68.000], ["M9", 278.080, 70.000], ["M9", 278.080, 72.000], ["M9", 278.080, 74.000], ["M9", 278.080, 76.000], ["M9", 278.080, 78.000], ["M9", 278.080, 80.000], ["M9", 278.080, 82.000], ["M9", 270.080, 68.000], ["M9", 270.080, 70.000], ["M9", 270.080, 72.000], ["M9", 270.080, 74.000], ["M9", 270.080, 76.000], ["M9", 270.080, 78.000], ["M9", 270.080, 80.000], ["M9", 270.080, 82.000], ["M9", 278.080, 168.000], ["M9", 278.080, 170.000], ["M9", 278.080, 172.000], ["M9", 278.080, 174.000], ["M9", 278.080, 176.000], ["M9", 278.080, 178.000], ["M9", 278.080, 180.000], ["M9", 278.080, 182.000], ["M9", 270.080, 168.000], ["M9", 270.080, 170.000], ["M9", 270.080, 172.000], ["M9", 270.080, 174.000], ["M9", 270.080, 176.000], ["M9", 270.080, 178.000], ["M9", 270.080, 180.000], ["M9", 270.080, 182.000], ["M9", 326.080, 18.000], ["M9", 326.080, 20.000], ["M9", 326.080, 22.000], ["M9", 326.080, 24.000], ["M9", 326.080, 26.000], ["M9", 326.080, 28.000], ["M9", 326.080, 30.000], ["M9", 326.080, 32.000], ["M9", 318.080, 18.000], ["M9", 318.080, 20.000], ["M9", 318.080, 22.000], ["M9", 318.080, 24.000], ["M9", 318.080, 26.000], ["M9", 318.080, 28.000], ["M9", 318.080, 30.000], ["M9", 318.080, 32.000], ["M9", 326.080, 118.000], ["M9", 326.080, 120.000], ["M9", 326.080, 122.000], ["M9", 326.080, 124.000], ["M9", 326.080, 126.000], ["M9", 326.080, 128.000], ["M9", 326.080, 130.000], ["M9", 326.080, 132.000], ["M9", 318.080, 118.000], ["M9", 318.080, 120.000], ["M9", 318.080, 122.000], ["M9", 318.080, 124.000], ["M9", 318.080, 126.000], ["M9", 318.080, 128.000], ["M9", 318.080, 130.000], ["M9", 318.080, 132.000], ["M9", 326.080, 218.000], ["M9", 326.080, 220.000], ["M9", 326.080, 222.000], ["M9", 326.080, 224.000], ["M9", 326.080, 226.000], ["M9", 326.080, 228.000], ["M9", 326.080, 230.000], ["M9", 326.080, 232.000], ["M9", 318.080, 218.000], ["M9", 318.080, 220.000], ["M9", 318.080, 222.000], ["M9", 318.080, 224.000], ["M9", 318.080, 226.000], ["M9", 318.080, 228.000], ["M9", 318.080, 230.000], ["M9", 318.080, 232.000], ["M9", 382.080, 68.000], ["M9", 382.080, 70.000], ["M9", 382.080, 72.000], ["M9", 382.080, 74.000], ["M9", 382.080, 76.000], ["M9", 382.080, 78.000], ["M9", 382.080, 80.000], ["M9", 382.080, 82.000], ["M9", 374.080, 68.000], ["M9", 374.080, 70.000], ["M9", 374.080, 72.000], ["M9", 374.080, 74.000], ["M9", 374.080, 76.000], ["M9", 374.080, 78.000], ["M9", 374.080, 80.000], ["M9", 374.080, 82.000], ["M9", 382.080, 168.000], ["M9", 382.080, 170.000], ["M9", 382.080, 172.000], ["M9", 382.080, 174.000], ["M9", 382.080, 176.000], ["M9", 382.080, 178.000], ["M9", 382.080, 180.000], ["M9", 382.080, 182.000], ["M9", 374.080, 168.000], ["M9", 374.080, 170.000], ["M9", 374.080, 172.000], ["M9", 374.080, 174.000], ["M9", 374.080, 176.000], ["M9", 374.080, 178.000], ["M9", 374.080, 180.000], ["M9", 374.080, 182.000], ["M9", 430.080, 18.000], ["M9", 430.080, 20.000], ["M9", 430.080, 22.000], ["M9", 430.080, 24.000], ["M9", 430.080, 26.000], ["M9", 430.080, 28.000], ["M9", 430.080, 30.000], ["M9", 430.080, 32.000], ["M9", 422.080, 18.000], ["M9", 422.080, 20.000], ["M9", 422.080, 22.000], ["M9", 422.080, 24.000], ["M9", 422.080, 26.000], ["M9", 422.080, 28.000], ["M9", 422.080, 30.000], ["M9", 422.080, 32.000], ["M9", 430.080, 118.000], ["M9", 430.080, 120.000], ["M9", 430.080, 122.000], ["M9", 430.080, 124.000], ["M9", 430.080, 126.000], ["M9", 430.080, 128.000], ["M9", 430.080, 130.000], ["M9", 430.080, 132.000], ["M9", 422.080, 118.000], ["M9", 422.080, 120.000], ["M9", 422.080, 122.000], ["M9", 422.080, 124.000], ["M9", 422.080, 126.000], ["M9", 422.080, 128.000], ["M9", 422.080, 130.000], ["M9", 422.080, 132.000], ["M9", 430.080, 218.000], ["M9", 430.080, 220.000], ["M9", 430.080, 222.000], ["M9", 430.080, 224.000], ["M9", 430.080, 226.000], ["M9", 430.080, 228.000], ["M9", 430.080, 230.000], ["M9", 430.080, 232.000], ["M9", 422.080, 218.000], ["M9", 422.080, 220.000], ["M9", 422.080, 222.000], ["M9", 422.080, 224.000], ["M9", 422.080, 226.000], ["M9", 422.080, 228.000], ["M9", 422.080, 230.000], ["M9", 422.080, 232.000], ["M9", 478.080, 68.000], ["M9", 478.080, 70.000], ["M9", 478.080, 72.000], ["M9", 478.080, 74.000], ["M9", 478.080, 76.000], ["M9", 478.080, 78.000], ["M9", 478.080, 80.000], ["M9", 478.080, 82.000], ["M9", 470.080, 68.000], ["M9", 470.080, 70.000], ["M9", 470.080, 72.000], ["M9", 470.080, 74.000], ["M9", 470.080, 76.000], ["M9", 470.080, 78.000], ["M9", 470.080, 80.000], ["M9", 470.080, 82.000], ["M9", 478.080, 168.000], ["M9", 478.080, 170.000], ["M9", 478.080, 172.000], ["M9", 478.080, 174.000], ["M9", 478.080, 176.000], ["M9", 478.080, 178.000], ["M9", 478.080, 180.000], ["M9", 478.080, 182.000], ["M9", 470.080, 168.000], ["M9", 470.080, 170.000], ["M9", 470.080, 172.000], ["M9", 470.080, 174.000], ["M9", 470.080, 176.000], ["M9", 470.080, 178.000], ["M9", 470.080, 180.000], ["M9", 470.080, 182.000]]
sources.VSS = [["M9", 26.080, 68.000], ["M9", 26.080, 70.000], ["M9", 26.080, 72.000], ["M9", 26.080, 74.000], ["M9", 26.080, 76.000], ["M9", 26.080, 78.000], ["M9", 26.080, 80.000], ["M9", 26.080, 82.000], ["M9", 18.080, 68.000], ["M9", 18.080, 70.000], ["M9", 18.080, 72.000], ["M9", 18.080, 74.000], ["M9", 18.080, 76.000], ["M9", 18.080, 78.000], ["M9", 18.080, 80.000], ["M9", 18.080, 82.000], ["M9", 26.080, 168.000], ["M9", 26.080, 170.000], ["M9", 26.080, 172.000], ["M9", 26.080, 174.000], ["M9", 26.080, 176.000], ["M9", 26.080, 178.000], ["M9", 26.080, 180.000], ["M9", 26.080, 182.000], ["M9", 18.080, 168.000], ["M9", 18.080, 170.000], ["M9", 18.080, 172.000], ["M9", 18.080, 174.000], ["M9", 18.080, 176.000], ["M9", 18.080, 178.000], ["M9", 18.080, 180.000], ["M9", 18.080, 182.000], ["M9", 26.080, 268.000], ["M9", 26.080, 270.000], ["M9", 26.080, 272.000], ["M9", 26.080, 274.000], ["M9", 26.080, 276.000], ["M9", 26.080, 278.000], ["M9", 26.080, 280.000], ["M9", 26.080, 282.000], ["M9", 18.080, 268.000], ["M9", 18.080, 270.000], ["M9", 18.080, 272.000], ["M9", 18.080, 274.000], ["M9", 18.080, 276.000], ["M9", 18.080, 278.000], ["M9", 18.080, 280.000], ["M9", 18.080, 282.000], ["M9", 26.080, 368.000], ["M9", 26.080, 370.000], ["M9", 26.080, 372.000], ["M9", 26.080, 374.000], ["M9", 26.080, 376.000], ["M9", 26.080, 378.000], ["M9", 26.080, 380.000], ["M9", 26.080, 382.000], ["M9", 18.080, 368.000], ["M9", 18.080, 370.000], ["M9", 18.080, 372.000], ["M9", 18.080, 374.000], ["M9", 18.080, 376.000], ["M9", 18.080, 378.000], ["M9", 18.080, 380.000], ["M9", 18.080, 382.000], ["M9", 26.080, 468.000], ["M9", 26.080, 470.000], ["M9", 26.080, 472.000], ["M9", 26.080, 474.000], ["M9", 26.080, 476.000], ["M9", 26.080, 478.000], ["M9", 26.080, 480.000], ["M9", 26.080, 482.000], ["M9", 18.080, 468.000], ["M9", 18.080, 470.000], ["M9", 18.080, 472.000], ["M9", 18.080, 474.000], ["M9", 18.080, 476.000], ["M9", 18.080, 478.000], ["M9", 18.080, 480.000], ["M9", 18.080, 482.000], ["M9", 82.080, 18.000], ["M9", 82.080, 20.000], ["M9", 82.080, 22.000], ["M9", 82.080, 24.000], ["M9", 82.080, 26.000], ["M9", 82.080, 28.000], ["M9", 82.080, 30.000], ["M9", 82.080, 32.000], ["M9", 74.080, 18.000], ["M9", 74.080, 20.000], ["M9", 74.080, 22.000], ["M9", 74.080, 24.000], ["M9", 74.080, 26.000], ["M9", 74.080, 28.000], ["M9", 74.080, 30.000], ["M9", 74.080, 32.000], ["M9", 82.080, 118.000], ["M9", 82.080, 120.000], ["M9", 82.080, 122.000], ["M9", 82.080, 124.000], ["M9", 82.080, 126.000], ["M9", 82.080, 128.000], ["M9", 82.080, 130.000], ["M9", 82.080, 132.000], ["M9", 74.080, 118.000], ["M9", 74.080, 120.000], ["M9", 74.080, 122.000], ["M9", 74.080, 124.000], ["M9", 74.080, 126.000], ["M9", 74.080, 128.000], ["M9", 74.080, 130.000], ["M9", 74.080, 132.000], ["M9", 82.080, 218.000], ["M9", 82.080, 220.000], ["M9", 82.080, 222.000], ["M9", 82.080, 224.000], ["M9", 82.080, 226.000], ["M9", 82.080, 228.000], ["M9", 82.080, 230.000], ["M9", 82.080, 232.000], ["M9", 74.080, 218.000], ["M9", 74.080, 220.000], ["M9", 74.080, 222.000], ["M9", 74.080, 224.000], ["M9", 74.080, 226.000], ["M9", 74.080, 228.000], ["M9", 74.080, 230.000], ["M9", 74.080, 232.000], ["M9", 82.080, 318.000], ["M9", 82.080, 320.000], ["M9", 82.080, 322.000], ["M9", 82.080, 324.000], ["M9", 82.080, 326.000], ["M9", 82.080, 328.000], ["M9", 82.080, 330.000], ["M9", 82.080, 332.000], ["M9", 74.080, 318.000], ["M9", 74.080, 320.000], ["M9", 74.080, 322.000], ["M9", 74.080, 324.000], ["M9", 74.080, 326.000], ["M9", 74.080, 328.000], ["M9", 74.080, 330.000], ["M9", 74.080, 332.000], ["M9", 82.080, 418.000], ["M9", 82.080, 420.000], ["M9", 82.080, 422.000], ["M9", 82.080, 424.000], ["M9", 82.080, 426.000], ["M9", 82.080, 428.000], ["M9", 82.080, 430.000], ["M9", 82.080, 432.000], ["M9", 74.080, 418.000], ["M9", 74.080, 420.000], ["M9", 74.080, 422.000], ["M9", 74.080, 424.000], ["M9", 74.080, 426.000], ["M9", 74.080, 428.000], ["M9", 74.080, 430.000], ["M9", 74.080, 432.000], ["M9", 130.080, 68.000], ["M9", 130.080, 70.000], ["M9", 130.080, 72.000], ["M9", 130.080, 74.000], ["M9", 130.080, 76.000], ["M9", 130.080, 78.000], ["M9", 130.080, 80.000], ["M9", 130.080, 82.000], ["M9", 122.080, 68.000], ["M9", 122.080, 70.000], ["M9", 122.080, 72.000], ["M9", 122.080, 74.000], ["M9", 122.080, 76.000], ["M9", 122.080, 78.000], ["M9", 122.080, 80.000], ["M9", 122.080, 82.000], ["M9", 130.080, 168.000], ["M9", 130.080, 170.000], ["M9", 130.080, 172.000], ["M9", 130.080, 174.000], ["M9", 130.080, 176.000], ["M9", 130.080, 178.000], ["M9", 130.080, 180.000], ["M9", 130.080, 182.000], ["M9", 122.080, 168.000], ["M9", 122.080, 170.000], ["M9", 122.080, 172.000], ["M9", 122.080, 174.000], ["M9", 122.080, 176.000], ["M9", 122.080, 178.000], ["M9", 122.080, 180.000], ["M9", 122.080, 182.000], ["M9", 130.080, 268.000], ["M9", 130.080, 270.000], ["M9", 130.080, 272.000], ["M9", 130.080, 274.000], ["M9", 130.080, 276.000], ["M9", 130.080, 278.000], ["M9", 130.080, 280.000], ["M9", 130.080, 282.000], ["M9", 122.080, 268.000], ["M9", 122.080, 270.000], ["M9", 122.080, 272.000], ["M9", 122.080, 274.000], ["M9", 122.080, 276.000], ["M9", 122.080, 278.000], ["M9", 122.080, 280.000], ["M9", 122.080, 282.000], ["M9", 130.080, 368.000], ["M9", 130.080, 370.000], ["M9", 130.080, 372.000], ["M9", 130.080, 374.000], ["M9", 130.080, 376.000], ["M9", 130.080, 378.000], ["M9", 130.080, 380.000], ["M9", 130.080, 382.000], ["M9", 122.080, 368.000], ["M9", 122.080, 370.000], ["M9", 122.080, 372.000], ["M9", 122.080, 374.000], ["M9", 122.080, 376.000], ["M9", 122.080, 378.000], ["M9", 122.080, 380.000], ["M9", 122.080, 382.000], ["M9", 130.080, 468.000], ["M9", 130.080, 470.000], ["M9", 130.080, 472.000], ["M9", 130.080, 474.000], ["M9", 130.080, 476.000], ["M9", 130.080, 478.000], ["M9", 130.080, 480.000], ["M9", 130.080, 482.000], ["M9", 122.080, 468.000], ["M9", 122.080, 470.000], ["M9", 122.080, 472.000], ["M9", 122.080, 474.000], ["M9", 122.080, 476.000], ["M9", 122.080, 478.000], ["M9", 122.080, 480.000], ["M9", 122.080, 482.000], ["M9", 178.080, 18.000], ["M9", 178.080, 20.000], ["M9", 178.080, 22.000], ["M9", 178.080, 24.000], ["M9", 178.080, 26.000], ["M9", 178.080, 28.000], ["M9", 178.080, 30.000], ["M9", 178.080, 32.000], ["M9", 170.080, 18.000], ["M9", 170.080, 20.000], ["M9", 170.080, 22.000], ["M9", 170.080, 24.000], ["M9", 170.080, 26.000], ["M9", 170.080, 28.000], ["M9", 170.080, 30.000], ["M9", 170.080, 32.000], ["M9", 178.080, 118.000], ["M9", 178.080, 120.000], ["M9", 178.080, 122.000], ["M9", 178.080, 124.000], ["M9", 178.080, 126.000], ["M9", 178.080, 128.000], ["M9", 178.080, 130.000], ["M9", 178.080, 132.000], ["M9", 170.080, 118.000], ["M9", 170.080, 120.000], ["M9", 170.080, 122.000], ["M9", 170.080, 124.000], ["M9", 170.080, 126.000], ["M9", 170.080, 128.000], ["M9", 170.080, 130.000], ["M9", 170.080, 132.000], ["M9", 178.080, 218.000], ["M9", 178.080, 220.000], ["M9", 178.080, 222.000], ["M9", 178.080, 224.000], ["M9", 178.080, 226.000], ["M9", 178.080, 228.000], ["M9", 178.080, 230.000], ["M9", 178.080, 232.000], ["M9", 170.080, 218.000], ["M9", 170.080, 220.000], ["M9", 170.080, 222.000], ["M9", 170.080, 224.000], ["M9", 170.080, 226.000], ["M9", 170.080, 228.000], ["M9", 170.080, 230.000], ["M9", 170.080, 232.000], ["M9", 178.080, 318.000], ["M9", 178.080, 320.000], ["M9", 178.080, 322.000], ["M9", 178.080, 324.000], ["M9", 178.080, 326.000], ["M9", 178.080, 328.000], ["M9", 178.080, 330.000], ["M9", 178.080, 332.000], ["M9", 170.080, 318.000], ["M9", 170.080, 320.000], ["M9", 170.080, 322.000], ["M9", 170.080, 324.000], ["M9", 170.080, 326.000], ["M9", 170.080, 328.000], ["M9", 170.080, 330.000], ["M9", 170.080, 332.000], ["M9", 178.080, 418.000], ["M9", 178.080, 420.000], ["M9", 178.080, 422.000], ["M9", 178.080, 424.000], ["M9", 178.080, 426.000], ["M9", 178.080, 428.000], ["M9", 178.080, 430.000], ["M9", 178.080, 432.000], ["M9", 170.080, 418.000], ["M9", 170.080, 420.000], ["M9", 170.080, 422.000], ["M9", 170.080, 424.000], ["M9", 170.080, 426.000], ["M9", 170.080, 428.000], ["M9", 170.080, 430.000], ["M9", 170.080, 432.000], ["M9", 226.080, 68.000], ["M9", 226.080, 70.000], ["M9", 226.080, 72.000], ["M9", 226.080, 74.000], ["M9", 226.080, 76.000], ["M9", 226.080, 78.000], ["M9", 226.080, 80.000], ["M9", 226.080, 82.000], ["M9", 218.080, 68.000], ["M9", 218.080, 70.000], ["M9", 218.080, 72.000], ["M9", 218.080, 74.000], ["M9", 218.080, 76.000], ["M9", 218.080, 78.000], ["M9", 218.080, 80.000], ["M9", 218.080, 82.000], ["M9", 226.080, 168.000], ["M9", 226.080, 170.000], ["M9", 226.080, 172.000], ["M9", 226.080, 174.000], ["M9", 226.080, 176.000], ["M9", 226.080, 178.000], ["M9", 226.080, 180.000], ["M9", 226.080, 182.000], ["M9", 218.080, 168.000], ["M9", 218.080, 170.000], ["M9", 218.080, 172.000], ["M9", 218.080, 174.000], ["M9", 218.080, 176.000], ["M9", 218.080, 178.000], ["M9", 218.080, 180.000], ["M9", 218.080, 182.000], ["M9", 226.080, 268.000], ["M9", 226.080, 270.000], ["M9", 226.080, 272.000], ["M9", 226.080, 274.000], ["M9", 226.080, 276.000], ["M9", 226.080, 278.000], ["M9", 226.080, 280.000], ["M9", 226.080, 282.000], ["M9", 218.080, 268.000], ["M9", 218.080, 270.000], ["M9", 218.080, 272.000], ["M9", 218.080, 274.000], ["M9", 218.080, 276.000], ["M9", 218.080, 278.000], ["M9", 218.080, 280.000], ["M9", 218.080, 282.000], ["M9", 226.080, 368.000], ["M9", 226.080, 370.000], ["M9", 226.080, 372.000], ["M9", 226.080, 374.000], ["M9", 226.080, 376.000], ["M9", 226.080, 378.000], ["M9", 226.080, 380.000], ["M9", 226.080, 382.000], ["M9", 218.080, 368.000], ["M9", 218.080, 370.000], ["M9", 218.080, 372.000], ["M9", 218.080, 374.000], ["M9", 218.080, 376.000], ["M9", 218.080, 378.000], ["M9", 218.080, 380.000], ["M9", 218.080, 382.000], ["M9", 226.080, 468.000], ["M9", 226.080, 470.000], ["M9", 226.080, 472.000], ["M9", 226.080, 474.000], ["M9", 226.080, 476.000], ["M9", 226.080, 478.000], ["M9", 226.080, 480.000], ["M9", 226.080, 482.000], ["M9", 218.080, 468.000], ["M9", 218.080, 470.000], ["M9", 218.080, 472.000], ["M9", 218.080, 474.000], ["M9", 218.080, 476.000], ["M9", 218.080, 478.000], ["M9", 218.080, 480.000], ["M9", 218.080, 482.000], ["M9", 282.080, 18.000], ["M9", 282.080, 20.000], ["M9", 282.080, 22.000], ["M9", 282.080, 24.000], ["M9", 282.080, 26.000], ["M9", 282.080, 28.000], ["M9", 282.080, 30.000], ["M9", 282.080, 32.000], ["M9", 274.080, 18.000], ["M9", 274.080, 20.000], ["M9", 274.080, 22.000], ["M9", 274.080, 24.000], ["M9", 274.080, 26.000], ["M9", 274.080, 28.000], ["M9", 274.080, 30.000], ["M9", 274.080, 32.000], ["M9", 282.080, 118.000], ["M9", 282.080, 120.000], ["M9", 282.080, 122.000], ["M9", 282.080, 124.000], ["M9", 282.080, 126.000], ["M9", 282.080, 128.000], ["M9", 282.080, 130.000], ["M9", 282.080, 132.000], ["M9", 274.080, 118.000], ["M9", 274.080, 120.000], ["M9", 274.080, 122.000], ["M9", 274.080, 124.000], ["M9", 274.080, 126.000], ["M9", 274.080, 128.000], ["M9", 274.080, 130.000], ["M9", 274.080, 132.000], ["M9", 282.080, 218.000], ["M9", 282.080, 220.000], ["M9", 282.080, 222.000], ["M9", 282.080, 224.000], ["M9", 282.080, 226.000], ["M9", 282.080, 228.000], ["M9", 282.080, 230.000], ["M9", 282.080, 232.000], ["M9", 274.080, 218.000], ["M9", 274.080, 220.000], ["M9", 274.080, 222.000], ["M9", 274.080, 224.000], ["M9", 274.080, 226.000], ["M9", 274.080, 228.000], ["M9", 274.080, 230.000], ["M9", 274.080, 232.000], ["M9", 330.080, 68.000], ["M9", 330.080, 70.000], ["M9", 330.080, 72.000], ["M9", 330.080, 74.000], ["M9", 330.080, 76.000], ["M9", 330.080, 78.000], ["M9", 330.080, 80.000], ["M9", 330.080, 82.000], ["M9", 322.080, 68.000], ["M9", 322.080, 70.000], ["M9", 322.080, 72.000], ["M9", 322.080, 74.000], ["M9", 322.080, 76.000], ["M9", 322.080, 78.000], ["M9", 322.080, 80.000], ["M9", 322.080, 82.000], ["M9", 330.080, 168.000], ["M9", 330.080, 170.000], ["M9", 330.080, 172.000], ["M9", 330.080, 174.000], ["M9", 330.080, 176.000], ["M9", 330.080, 178.000], ["M9", 330.080, 180.000], ["M9", 330.080, 182.000], ["M9", 322.080, 168.000], ["M9", 322.080, 170.000], ["M9", 322.080, 172.000], ["M9", 322.080, 174.000], ["M9", 322.080, 176.000], ["M9", 322.080, 178.000], ["M9", 322.080, 180.000], ["M9", 322.080, 182.000], ["M9", 378.080, 18.000], ["M9", 378.080, 20.000], ["M9", 378.080, 22.000], ["M9", 378.080, 24.000], ["M9", 378.080, 26.000], ["M9", 378.080, 28.000], ["M9", 378.080, 30.000], ["M9", 378.080, 32.000], ["M9", 370.080, 18.000], ["M9", 370.080, 20.000], ["M9", 370.080, 22.000], ["M9", 370.080, 24.000], ["M9", 370.080, 26.000], ["M9", 370.080, 28.000], ["M9", 370.080, 30.000], ["M9", 370.080, 32.000], ["M9", 378.080, 118.000], ["M9", 378.080, 120.000], ["M9", 378.080, 122.000], ["M9", 378.080, 124.000], ["M9", 378.080, 126.000], ["M9", 378.080, 128.000], ["M9", 378.080, 130.000], ["M9", 378.080, 132.000], ["M9", 370.080, 118.000], ["M9", 370.080, 120.000], ["M9", 370.080, 122.000], ["M9", 370.080, 124.000], ["M9", 370.080, 126.000], ["M9", 370.080, 128.000], ["M9", 370.080, 130.000], ["M9", 370.080, 132.000], ["M9", 378.080, 218.000], ["M9", 378.080, 220.000], ["M9", 378.080, 222.000], ["M9", 378.080, 224.000], ["M9", 378.080, 226.000], ["M9", 378.080, 228.000], ["M9", 378.080, 230.000], ["M9", 378.080, 232.000], ["M9", 370.080, 218.000], ["M9", 370.080, 220.000], ["M9", 370.080, 222.000], ["M9", 370.080, 224.000], ["M9", 370.080, 226.000], ["M9", 370.080, 228.000], ["M9", 370.080, 230.000], ["M9", 370.080, 232.000], ["M9", 426.080, 68.000], ["M9", 426.080, 70.000], ["M9", 426.080, 72.000], ["M9", 426.080, 74.000], ["M9", 426.080, 76.000], ["M9", 426.080, 78.000], ["M9", 426.080, 80.000], ["M9", 426.080, 82.000], ["M9", 418.080, 68.000], ["M9", 418.080, 70.000], ["M9", 418.080, 72.000], ["M9", 418.080, 74.000], ["M9", 418.080, 76.000], ["M9", 418.080, 78.000], ["M9", 418.080, 80.000], ["M9", 418.080, 82.000], ["M9", 426.080, 168.000], ["M9", 426.080, 170.000], ["M9", 426.080, 172.000], ["M9", 426.080, 174.000], ["M9", 426.080, 176.000], ["M9", 426.080, 178.000], ["M9", 426.080, 180.000], ["M9", 426.080, 182.000], ["M9", 418.080, 168.000], ["M9", 418.080, 170.000], ["M9", 418.080, 172.000], ["M9", 418.080, 174.000], ["M9", 418.080, 176.000], ["M9", 418.080, 178.000], ["M9", 418.080, 180.000], ["M9", 418.080, 182.000], ["M9", 482.080, 18.000], ["M9", 482.080, 20.000], ["M9", 482.080, 22.000], ["M9", 482.080, 24.000], ["M9", 482.080, 26.000], ["M9", 482.080, 28.000], ["M9", 482.080, 30.000], ["M9", 482.080, 32.000], ["M9", 474.080, 18.000], ["M9", 474.080, 20.000], ["M9", 474.080, 22.000], ["M9", 474.080, 24.000], ["M9", 474.080, 26.000], ["M9", 474.080, 28.000], ["M9", 474.080, 30.000], ["M9", 474.080, 32.000], ["M9", 482.080, 118.000], ["M9", 482.080, 120.000], ["M9", 482.080, 122.000], ["M9", 482.080, 124.000], ["M9", 482.080, 126.000], ["M9", 482.080, 128.000], ["M9", 482.080, 130.000], ["M9", 482.080, 132.000], ["M9", 474.080, 118.000], ["M9", 474.080, 120.000], ["M9", 474.080, 122.000], ["M9", 474.080, 124.000], ["M9", 474.080, 126.000], ["M9", 474.080, 128.000], ["M9", 474.080, 130.000], ["M9", 474.080, 132.000], ["M9", 482.080, 218.000], ["M9", 482.080, 220.000], ["M9", 482.080, 222.000], ["M9", 482.080, 224.000], ["M9", 482.080, 226.000], ["M9", 482.080, 228.000], ["M9", 482.080, 230.000], ["M9", 482.080, 232.000], ["M9", 474.080, 218.000], ["M9", 474.080, 220.000], ["M9", 474.080, 222.000], ["M9", 474.080, 224.000], ["M9", 474.080, 226.000], ["M9", 474.080, 228.000], ["M9", 474.080, 230.000], ["M9", 474.080, 232.000]]
