# Bump source points of sbm_top on the M9 straps, written by flow/4_power_top.tcl; make bumps-top copies them
[power]
sources.VDD = [
  ["M9", 42.880, 40.830],
  ["M9", 42.880, 46.830],
  ["M9", 42.880, 52.830],
  ["M9", 32.080, 40.830],
  ["M9", 32.080, 46.830],
  ["M9", 32.080, 52.830],
  ["M9", 42.880, 90.830],
  ["M9", 42.880, 96.830],
  ["M9", 42.880, 102.830],
  ["M9", 32.080, 90.830],
  ["M9", 32.080, 96.830],
  ["M9", 32.080, 102.830],
  ["M9", 42.880, 140.830],
  ["M9", 42.880, 146.830],
  ["M9", 42.880, 152.830],
  ["M9", 32.080, 140.830],
  ["M9", 32.080, 146.830],
  ["M9", 32.080, 152.830],
  ["M9", 42.880, 190.830],
  ["M9", 42.880, 196.830],
  ["M9", 42.880, 202.830],
  ["M9", 32.080, 190.830],
  ["M9", 32.080, 196.830],
  ["M9", 32.080, 202.830],
  ["M9", 42.880, 240.830],
  ["M9", 42.880, 246.830],
  ["M9", 42.880, 252.830],
  ["M9", 32.080, 240.830],
  ["M9", 32.080, 246.830],
  ["M9", 32.080, 252.830],
  ["M9", 42.880, 290.830],
  ["M9", 42.880, 296.830],
  ["M9", 42.880, 302.830],
  ["M9", 32.080, 290.830],
  ["M9", 32.080, 296.830],
  ["M9", 32.080, 302.830],
  ["M9", 42.880, 340.830],
  ["M9", 42.880, 346.830],
  ["M9", 42.880, 352.830],
  ["M9", 32.080, 340.830],
  ["M9", 32.080, 346.830],
  ["M9", 32.080, 352.830],
  ["M9", 86.080, 40.830],
  ["M9", 86.080, 46.830],
  ["M9", 86.080, 52.830],
  ["M9", 86.080, 90.830],
  ["M9", 86.080, 96.830],
  ["M9", 86.080, 102.830],
  ["M9", 86.080, 140.830],
  ["M9", 86.080, 146.830],
  ["M9", 86.080, 152.830],
  ["M9", 86.080, 190.830],
  ["M9", 86.080, 196.830],
  ["M9", 86.080, 202.830],
  ["M9", 86.080, 240.830],
  ["M9", 86.080, 246.830],
  ["M9", 86.080, 252.830],
  ["M9", 86.080, 290.830],
  ["M9", 86.080, 296.830],
  ["M9", 86.080, 302.830],
  ["M9", 86.080, 340.830],
  ["M9", 86.080, 346.830],
  ["M9", 86.080, 352.830],
  ["M9", 140.080, 40.830],
  ["M9", 140.080, 46.830],
  ["M9", 140.080, 52.830],
  ["M9", 129.280, 40.830],
  ["M9", 129.280, 46.830],
  ["M9", 129.280, 52.830],
  ["M9", 140.080, 90.830],
  ["M9", 140.080, 96.830],
  ["M9", 140.080, 102.830],
  ["M9", 129.280, 90.830],
  ["M9", 129.280, 96.830],
  ["M9", 129.280, 102.830],
  ["M9", 140.080, 140.830],
  ["M9", 140.080, 146.830],
  ["M9", 140.080, 152.830],
  ["M9", 129.280, 140.830],
  ["M9", 129.280, 146.830],
  ["M9", 129.280, 152.830],
  ["M9", 140.080, 190.830],
  ["M9", 140.080, 196.830],
  ["M9", 140.080, 202.830],
  ["M9", 129.280, 190.830],
  ["M9", 129.280, 196.830],
  ["M9", 129.280, 202.830],
  ["M9", 140.080, 240.830],
  ["M9", 140.080, 246.830],
  ["M9", 140.080, 252.830],
  ["M9", 129.280, 240.830],
  ["M9", 129.280, 246.830],
  ["M9", 129.280, 252.830],
  ["M9", 140.080, 290.830],
  ["M9", 140.080, 296.830],
  ["M9", 140.080, 302.830],
  ["M9", 129.280, 290.830],
  ["M9", 129.280, 296.830],
  ["M9", 129.280, 302.830],
  ["M9", 140.080, 340.830],
  ["M9", 140.080, 346.830],
  ["M9", 140.080, 352.830],
  ["M9", 129.280, 340.830],
  ["M9", 129.280, 346.830],
  ["M9", 129.280, 352.830],
  ["M9", 194.080, 40.830],
  ["M9", 194.080, 46.830],
  ["M9", 194.080, 52.830],
  ["M9", 183.280, 40.830],
  ["M9", 183.280, 46.830],
  ["M9", 183.280, 52.830],
  ["M9", 194.080, 90.830],
  ["M9", 194.080, 96.830],
  ["M9", 194.080, 102.830],
  ["M9", 183.280, 90.830],
  ["M9", 183.280, 96.830],
  ["M9", 183.280, 102.830],
  ["M9", 194.080, 140.830],
  ["M9", 194.080, 146.830],
  ["M9", 194.080, 152.830],
  ["M9", 183.280, 140.830],
  ["M9", 183.280, 146.830],
  ["M9", 183.280, 152.830],
  ["M9", 194.080, 190.830],
  ["M9", 194.080, 196.830],
  ["M9", 194.080, 202.830],
  ["M9", 183.280, 190.830],
  ["M9", 183.280, 196.830],
  ["M9", 183.280, 202.830],
  ["M9", 194.080, 240.830],
  ["M9", 194.080, 246.830],
  ["M9", 194.080, 252.830],
  ["M9", 183.280, 240.830],
  ["M9", 183.280, 246.830],
  ["M9", 183.280, 252.830],
  ["M9", 194.080, 290.830],
  ["M9", 194.080, 296.830],
  ["M9", 194.080, 302.830],
  ["M9", 183.280, 290.830],
  ["M9", 183.280, 296.830],
  ["M9", 183.280, 302.830],
  ["M9", 194.080, 340.830],
  ["M9", 194.080, 346.830],
  ["M9", 194.080, 352.830],
  ["M9", 183.280, 340.830],
  ["M9", 183.280, 346.830],
  ["M9", 183.280, 352.830],
  ["M9", 237.280, 40.830],
  ["M9", 237.280, 46.830],
  ["M9", 237.280, 52.830],
  ["M9", 237.280, 90.830],
  ["M9", 237.280, 96.830],
  ["M9", 237.280, 102.830],
  ["M9", 237.280, 140.830],
  ["M9", 237.280, 146.830],
  ["M9", 237.280, 152.830],
  ["M9", 237.280, 190.830],
  ["M9", 237.280, 196.830],
  ["M9", 237.280, 202.830],
  ["M9", 237.280, 240.830],
  ["M9", 237.280, 246.830],
  ["M9", 237.280, 252.830],
  ["M9", 237.280, 290.830],
  ["M9", 237.280, 296.830],
  ["M9", 237.280, 302.830],
  ["M9", 237.280, 340.830],
  ["M9", 237.280, 346.830],
  ["M9", 237.280, 352.830],
  ["M9", 291.280, 40.830],
  ["M9", 291.280, 46.830],
  ["M9", 291.280, 52.830],
  ["M9", 280.480, 40.830],
  ["M9", 280.480, 46.830],
  ["M9", 280.480, 52.830],
  ["M9", 291.280, 90.830],
  ["M9", 291.280, 96.830],
  ["M9", 291.280, 102.830],
  ["M9", 280.480, 90.830],
  ["M9", 280.480, 96.830],
  ["M9", 280.480, 102.830],
  ["M9", 291.280, 140.830],
  ["M9", 291.280, 146.830],
  ["M9", 291.280, 152.830],
  ["M9", 280.480, 140.830],
  ["M9", 280.480, 146.830],
  ["M9", 280.480, 152.830],
  ["M9", 291.280, 190.830],
  ["M9", 291.280, 196.830],
  ["M9", 291.280, 202.830],
  ["M9", 280.480, 190.830],
  ["M9", 280.480, 196.830],
  ["M9", 280.480, 202.830],
  ["M9", 291.280, 240.830],
  ["M9", 291.280, 246.830],
  ["M9", 291.280, 252.830],
  ["M9", 280.480, 240.830],
  ["M9", 280.480, 246.830],
  ["M9", 280.480, 252.830],
  ["M9", 291.280, 290.830],
  ["M9", 291.280, 296.830],
  ["M9", 291.280, 302.830],
  ["M9", 280.480, 290.830],
  ["M9", 280.480, 296.830],
  ["M9", 280.480, 302.830],
  ["M9", 291.280, 340.830],
  ["M9", 291.280, 346.830],
  ["M9", 291.280, 352.830],
  ["M9", 280.480, 340.830],
  ["M9", 280.480, 346.830],
  ["M9", 280.480, 352.830],
  ["M9", 334.480, 40.830],
  ["M9", 334.480, 46.830],
  ["M9", 334.480, 52.830],
  ["M9", 334.480, 90.830],
  ["M9", 334.480, 96.830],
  ["M9", 334.480, 102.830],
  ["M9", 334.480, 140.830],
  ["M9", 334.480, 146.830],
  ["M9", 334.480, 152.830],
  ["M9", 334.480, 190.830],
  ["M9", 334.480, 196.830],
  ["M9", 334.480, 202.830],
  ["M9", 334.480, 240.830],
  ["M9", 334.480, 246.830],
  ["M9", 334.480, 252.830],
  ["M9", 334.480, 290.830],
  ["M9", 334.480, 296.830],
  ["M9", 334.480, 302.830],
  ["M9", 334.480, 340.830],
  ["M9", 334.480, 346.830],
  ["M9", 334.480, 352.830],
  ["M9", 388.480, 40.830],
  ["M9", 388.480, 46.830],
  ["M9", 388.480, 52.830],
  ["M9", 388.480, 90.830],
  ["M9", 388.480, 96.830],
  ["M9", 388.480, 102.830],
  ["M9", 388.480, 140.830],
  ["M9", 388.480, 146.830],
  ["M9", 388.480, 152.830],
  ["M9", 388.480, 190.830],
  ["M9", 388.480, 196.830],
  ["M9", 388.480, 202.830],
  ["M9", 388.480, 240.830],
  ["M9", 388.480, 246.830],
  ["M9", 388.480, 252.830],
  ["M9", 388.480, 290.830],
  ["M9", 388.480, 296.830],
  ["M9", 388.480, 302.830],
  ["M9", 388.480, 340.830],
  ["M9", 388.480, 346.830],
  ["M9", 388.480, 352.830],
  ["M9", 442.480, 40.830],
  ["M9", 442.480, 46.830],
  ["M9", 442.480, 52.830],
  ["M9", 431.680, 40.830],
  ["M9", 431.680, 46.830],
  ["M9", 431.680, 52.830],
  ["M9", 442.480, 90.830],
  ["M9", 442.480, 96.830],
  ["M9", 442.480, 102.830],
  ["M9", 431.680, 90.830],
  ["M9", 431.680, 96.830],
  ["M9", 431.680, 102.830],
  ["M9", 442.480, 140.830],
  ["M9", 442.480, 146.830],
  ["M9", 442.480, 152.830],
  ["M9", 431.680, 140.830],
  ["M9", 431.680, 146.830],
  ["M9", 431.680, 152.830],
  ["M9", 442.480, 190.830],
  ["M9", 442.480, 196.830],
  ["M9", 442.480, 202.830],
  ["M9", 431.680, 190.830],
  ["M9", 431.680, 196.830],
  ["M9", 431.680, 202.830],
  ["M9", 442.480, 240.830],
  ["M9", 442.480, 246.830],
  ["M9", 442.480, 252.830],
  ["M9", 431.680, 240.830],
  ["M9", 431.680, 246.830],
  ["M9", 431.680, 252.830],
  ["M9", 442.480, 290.830],
  ["M9", 442.480, 296.830],
  ["M9", 442.480, 302.830],
  ["M9", 431.680, 290.830],
  ["M9", 431.680, 296.830],
  ["M9", 431.680, 302.830],
  ["M9", 442.480, 340.830],
  ["M9", 442.480, 346.830],
  ["M9", 442.480, 352.830],
  ["M9", 431.680, 340.830],
  ["M9", 431.680, 346.830],
  ["M9", 431.680, 352.830],
  ["M9", 485.680, 40.830],
  ["M9", 485.680, 46.830],
  ["M9", 485.680, 52.830],
  ["M9", 485.680, 90.830],
  ["M9", 485.680, 96.830],
  ["M9", 485.680, 102.830],
  ["M9", 485.680, 140.830],
  ["M9", 485.680, 146.830],
  ["M9", 485.680, 152.830],
  ["M9", 485.680, 190.830],
  ["M9", 485.680, 196.830],
  ["M9", 485.680, 202.830],
  ["M9", 485.680, 240.830],
  ["M9", 485.680, 246.830],
  ["M9", 485.680, 252.830],
  ["M9", 485.680, 290.830],
  ["M9", 485.680, 296.830],
  ["M9", 485.680, 302.830],
  ["M9", 485.680, 340.830],
  ["M9", 485.680, 346.830],
  ["M9", 485.680, 352.830],
  ["M9", 539.680, 40.830],
  ["M9", 539.680, 46.830],
  ["M9", 539.680, 52.830],
  ["M9", 528.880, 40.830],
  ["M9", 528.880, 46.830],
  ["M9", 528.880, 52.830],
  ["M9", 539.680, 90.830],
  ["M9", 539.680, 96.830],
  ["M9", 539.680, 102.830],
  ["M9", 528.880, 90.830],
  ["M9", 528.880, 96.830],
  ["M9", 528.880, 102.830],
  ["M9", 539.680, 140.830],
  ["M9", 539.680, 146.830],
  ["M9", 539.680, 152.830],
  ["M9", 528.880, 140.830],
  ["M9", 528.880, 146.830],
  ["M9", 528.880, 152.830],
  ["M9", 539.680, 190.830],
  ["M9", 539.680, 196.830],
  ["M9", 539.680, 202.830],
  ["M9", 528.880, 190.830],
  ["M9", 528.880, 196.830],
  ["M9", 528.880, 202.830],
  ["M9", 539.680, 240.830],
  ["M9", 539.680, 246.830],
  ["M9", 539.680, 252.830],
  ["M9", 528.880, 240.830],
  ["M9", 528.880, 246.830],
  ["M9", 528.880, 252.830],
  ["M9", 539.680, 290.830],
  ["M9", 539.680, 296.830],
  ["M9", 539.680, 302.830],
  ["M9", 528.880, 290.830],
  ["M9", 528.880, 296.830],
  ["M9", 528.880, 302.830],
  ["M9", 539.680, 340.830],
  ["M9", 539.680, 346.830],
  ["M9", 539.680, 352.830],
  ["M9", 528.880, 340.830],
  ["M9", 528.880, 346.830],
  ["M9", 528.880, 352.830],
]
sources.VSS = [
  ["M9", 15.880, 15.830],
  ["M9", 15.880, 21.830],
  ["M9", 15.880, 27.830],
  ["M9", 5.080, 15.830],
  ["M9", 5.080, 21.830],
  ["M9", 5.080, 27.830],
  ["M9", 15.880, 65.830],
  ["M9", 15.880, 71.830],
  ["M9", 15.880, 77.830],
  ["M9", 5.080, 65.830],
  ["M9", 5.080, 71.830],
  ["M9", 5.080, 77.830],
  ["M9", 15.880, 115.830],
  ["M9", 15.880, 121.830],
  ["M9", 15.880, 127.830],
  ["M9", 5.080, 115.830],
  ["M9", 5.080, 121.830],
  ["M9", 5.080, 127.830],
  ["M9", 15.880, 165.830],
  ["M9", 15.880, 171.830],
  ["M9", 15.880, 177.830],
  ["M9", 5.080, 165.830],
  ["M9", 5.080, 171.830],
  ["M9", 5.080, 177.830],
  ["M9", 15.880, 215.830],
  ["M9", 15.880, 221.830],
  ["M9", 15.880, 227.830],
  ["M9", 5.080, 215.830],
  ["M9", 5.080, 221.830],
  ["M9", 5.080, 227.830],
  ["M9", 15.880, 265.830],
  ["M9", 15.880, 271.830],
  ["M9", 15.880, 277.830],
  ["M9", 5.080, 265.830],
  ["M9", 5.080, 271.830],
  ["M9", 5.080, 277.830],
  ["M9", 15.880, 315.830],
  ["M9", 15.880, 321.830],
  ["M9", 15.880, 327.830],
  ["M9", 5.080, 315.830],
  ["M9", 5.080, 321.830],
  ["M9", 5.080, 327.830],
  ["M9", 15.880, 365.830],
  ["M9", 15.880, 371.830],
  ["M9", 15.880, 377.830],
  ["M9", 5.080, 365.830],
  ["M9", 5.080, 371.830],
  ["M9", 5.080, 377.830],
  ["M9", 59.080, 15.830],
  ["M9", 59.080, 21.830],
  ["M9", 59.080, 27.830],
  ["M9", 59.080, 65.830],
  ["M9", 59.080, 71.830],
  ["M9", 59.080, 77.830],
  ["M9", 59.080, 115.830],
  ["M9", 59.080, 121.830],
  ["M9", 59.080, 127.830],
  ["M9", 59.080, 165.830],
  ["M9", 59.080, 171.830],
  ["M9", 59.080, 177.830],
  ["M9", 59.080, 215.830],
  ["M9", 59.080, 221.830],
  ["M9", 59.080, 227.830],
  ["M9", 59.080, 265.830],
  ["M9", 59.080, 271.830],
  ["M9", 59.080, 277.830],
  ["M9", 59.080, 315.830],
  ["M9", 59.080, 321.830],
  ["M9", 59.080, 327.830],
  ["M9", 59.080, 365.830],
  ["M9", 59.080, 371.830],
  ["M9", 59.080, 377.830],
  ["M9", 113.080, 15.830],
  ["M9", 113.080, 21.830],
  ["M9", 113.080, 27.830],
  ["M9", 113.080, 65.830],
  ["M9", 113.080, 71.830],
  ["M9", 113.080, 77.830],
  ["M9", 113.080, 115.830],
  ["M9", 113.080, 121.830],
  ["M9", 113.080, 127.830],
  ["M9", 113.080, 165.830],
  ["M9", 113.080, 171.830],
  ["M9", 113.080, 177.830],
  ["M9", 113.080, 215.830],
  ["M9", 113.080, 221.830],
  ["M9", 113.080, 227.830],
  ["M9", 113.080, 265.830],
  ["M9", 113.080, 271.830],
  ["M9", 113.080, 277.830],
  ["M9", 113.080, 315.830],
  ["M9", 113.080, 321.830],
  ["M9", 113.080, 327.830],
  ["M9", 113.080, 365.830],
  ["M9", 113.080, 371.830],
  ["M9", 113.080, 377.830],
  ["M9", 167.080, 15.830],
  ["M9", 167.080, 21.830],
  ["M9", 167.080, 27.830],
  ["M9", 156.280, 15.830],
  ["M9", 156.280, 21.830],
  ["M9", 156.280, 27.830],
  ["M9", 167.080, 65.830],
  ["M9", 167.080, 71.830],
  ["M9", 167.080, 77.830],
  ["M9", 156.280, 65.830],
  ["M9", 156.280, 71.830],
  ["M9", 156.280, 77.830],
  ["M9", 167.080, 115.830],
  ["M9", 167.080, 121.830],
  ["M9", 167.080, 127.830],
  ["M9", 156.280, 115.830],
  ["M9", 156.280, 121.830],
  ["M9", 156.280, 127.830],
  ["M9", 167.080, 165.830],
  ["M9", 167.080, 171.830],
  ["M9", 167.080, 177.830],
  ["M9", 156.280, 165.830],
  ["M9", 156.280, 171.830],
  ["M9", 156.280, 177.830],
  ["M9", 167.080, 215.830],
  ["M9", 167.080, 221.830],
  ["M9", 167.080, 227.830],
  ["M9", 156.280, 215.830],
  ["M9", 156.280, 221.830],
  ["M9", 156.280, 227.830],
  ["M9", 167.080, 265.830],
  ["M9", 167.080, 271.830],
  ["M9", 167.080, 277.830],
  ["M9", 156.280, 265.830],
  ["M9", 156.280, 271.830],
  ["M9", 156.280, 277.830],
  ["M9", 167.080, 315.830],
  ["M9", 167.080, 321.830],
  ["M9", 167.080, 327.830],
  ["M9", 156.280, 315.830],
  ["M9", 156.280, 321.830],
  ["M9", 156.280, 327.830],
  ["M9", 167.080, 365.830],
  ["M9", 167.080, 371.830],
  ["M9", 167.080, 377.830],
  ["M9", 156.280, 365.830],
  ["M9", 156.280, 371.830],
  ["M9", 156.280, 377.830],
  ["M9", 210.280, 15.830],
  ["M9", 210.280, 21.830],
  ["M9", 210.280, 27.830],
  ["M9", 210.280, 65.830],
  ["M9", 210.280, 71.830],
  ["M9", 210.280, 77.830],
  ["M9", 210.280, 115.830],
  ["M9", 210.280, 121.830],
  ["M9", 210.280, 127.830],
  ["M9", 210.280, 165.830],
  ["M9", 210.280, 171.830],
  ["M9", 210.280, 177.830],
  ["M9", 210.280, 215.830],
  ["M9", 210.280, 221.830],
  ["M9", 210.280, 227.830],
  ["M9", 210.280, 265.830],
  ["M9", 210.280, 271.830],
  ["M9", 210.280, 277.830],
  ["M9", 210.280, 315.830],
  ["M9", 210.280, 321.830],
  ["M9", 210.280, 327.830],
  ["M9", 210.280, 365.830],
  ["M9", 210.280, 371.830],
  ["M9", 210.280, 377.830],
  ["M9", 264.280, 15.830],
  ["M9", 264.280, 21.830],
  ["M9", 264.280, 27.830],
  ["M9", 264.280, 65.830],
  ["M9", 264.280, 71.830],
  ["M9", 264.280, 77.830],
  ["M9", 264.280, 115.830],
  ["M9", 264.280, 121.830],
  ["M9", 264.280, 127.830],
  ["M9", 264.280, 165.830],
  ["M9", 264.280, 171.830],
  ["M9", 264.280, 177.830],
  ["M9", 264.280, 215.830],
  ["M9", 264.280, 221.830],
  ["M9", 264.280, 227.830],
  ["M9", 264.280, 265.830],
  ["M9", 264.280, 271.830],
  ["M9", 264.280, 277.830],
  ["M9", 264.280, 315.830],
  ["M9", 264.280, 321.830],
  ["M9", 264.280, 327.830],
  ["M9", 264.280, 365.830],
  ["M9", 264.280, 371.830],
  ["M9", 264.280, 377.830],
  ["M9", 318.280, 15.830],
  ["M9", 318.280, 21.830],
  ["M9", 318.280, 27.830],
  ["M9", 307.480, 15.830],
  ["M9", 307.480, 21.830],
  ["M9", 307.480, 27.830],
  ["M9", 318.280, 65.830],
  ["M9", 318.280, 71.830],
  ["M9", 318.280, 77.830],
  ["M9", 307.480, 65.830],
  ["M9", 307.480, 71.830],
  ["M9", 307.480, 77.830],
  ["M9", 318.280, 115.830],
  ["M9", 318.280, 121.830],
  ["M9", 318.280, 127.830],
  ["M9", 307.480, 115.830],
  ["M9", 307.480, 121.830],
  ["M9", 307.480, 127.830],
  ["M9", 318.280, 165.830],
  ["M9", 318.280, 171.830],
  ["M9", 318.280, 177.830],
  ["M9", 307.480, 165.830],
  ["M9", 307.480, 171.830],
  ["M9", 307.480, 177.830],
  ["M9", 318.280, 215.830],
  ["M9", 318.280, 221.830],
  ["M9", 318.280, 227.830],
  ["M9", 307.480, 215.830],
  ["M9", 307.480, 221.830],
  ["M9", 307.480, 227.830],
  ["M9", 318.280, 265.830],
  ["M9", 318.280, 271.830],
  ["M9", 318.280, 277.830],
  ["M9", 307.480, 265.830],
  ["M9", 307.480, 271.830],
  ["M9", 307.480, 277.830],
  ["M9", 318.280, 315.830],
  ["M9", 318.280, 321.830],
  ["M9", 318.280, 327.830],
  ["M9", 307.480, 315.830],
  ["M9", 307.480, 321.830],
  ["M9", 307.480, 327.830],
  ["M9", 318.280, 365.830],
  ["M9", 318.280, 371.830],
  ["M9", 318.280, 377.830],
  ["M9", 307.480, 365.830],
  ["M9", 307.480, 371.830],
  ["M9", 307.480, 377.830],
  ["M9", 361.480, 15.830],
  ["M9", 361.480, 21.830],
  ["M9", 361.480, 27.830],
  ["M9", 361.480, 65.830],
  ["M9", 361.480, 71.830],
  ["M9", 361.480, 77.830],
  ["M9", 361.480, 115.830],
  ["M9", 361.480, 121.830],
  ["M9", 361.480, 127.830],
  ["M9", 361.480, 165.830],
  ["M9", 361.480, 171.830],
  ["M9", 361.480, 177.830],
  ["M9", 361.480, 215.830],
  ["M9", 361.480, 221.830],
  ["M9", 361.480, 227.830],
  ["M9", 361.480, 265.830],
  ["M9", 361.480, 271.830],
  ["M9", 361.480, 277.830],
  ["M9", 361.480, 315.830],
  ["M9", 361.480, 321.830],
  ["M9", 361.480, 327.830],
  ["M9", 361.480, 365.830],
  ["M9", 361.480, 371.830],
  ["M9", 361.480, 377.830],
  ["M9", 415.480, 15.830],
  ["M9", 415.480, 21.830],
  ["M9", 415.480, 27.830],
  ["M9", 404.680, 15.830],
  ["M9", 404.680, 21.830],
  ["M9", 404.680, 27.830],
  ["M9", 415.480, 65.830],
  ["M9", 415.480, 71.830],
  ["M9", 415.480, 77.830],
  ["M9", 404.680, 65.830],
  ["M9", 404.680, 71.830],
  ["M9", 404.680, 77.830],
  ["M9", 415.480, 115.830],
  ["M9", 415.480, 121.830],
  ["M9", 415.480, 127.830],
  ["M9", 404.680, 115.830],
  ["M9", 404.680, 121.830],
  ["M9", 404.680, 127.830],
  ["M9", 415.480, 165.830],
  ["M9", 415.480, 171.830],
  ["M9", 415.480, 177.830],
  ["M9", 404.680, 165.830],
  ["M9", 404.680, 171.830],
  ["M9", 404.680, 177.830],
  ["M9", 415.480, 215.830],
  ["M9", 415.480, 221.830],
  ["M9", 415.480, 227.830],
  ["M9", 404.680, 215.830],
  ["M9", 404.680, 221.830],
  ["M9", 404.680, 227.830],
  ["M9", 415.480, 265.830],
  ["M9", 415.480, 271.830],
  ["M9", 415.480, 277.830],
  ["M9", 404.680, 265.830],
  ["M9", 404.680, 271.830],
  ["M9", 404.680, 277.830],
  ["M9", 415.480, 315.830],
  ["M9", 415.480, 321.830],
  ["M9", 415.480, 327.830],
  ["M9", 404.680, 315.830],
  ["M9", 404.680, 321.830],
  ["M9", 404.680, 327.830],
  ["M9", 415.480, 365.830],
  ["M9", 415.480, 371.830],
  ["M9", 415.480, 377.830],
  ["M9", 404.680, 365.830],
  ["M9", 404.680, 371.830],
  ["M9", 404.680, 377.830],
  ["M9", 469.480, 15.830],
  ["M9", 469.480, 21.830],
  ["M9", 469.480, 27.830],
  ["M9", 458.680, 15.830],
  ["M9", 458.680, 21.830],
  ["M9", 458.680, 27.830],
  ["M9", 469.480, 65.830],
  ["M9", 469.480, 71.830],
  ["M9", 469.480, 77.830],
  ["M9", 458.680, 65.830],
  ["M9", 458.680, 71.830],
  ["M9", 458.680, 77.830],
  ["M9", 469.480, 115.830],
  ["M9", 469.480, 121.830],
  ["M9", 469.480, 127.830],
  ["M9", 458.680, 115.830],
  ["M9", 458.680, 121.830],
  ["M9", 458.680, 127.830],
  ["M9", 469.480, 165.830],
  ["M9", 469.480, 171.830],
  ["M9", 469.480, 177.830],
  ["M9", 458.680, 165.830],
  ["M9", 458.680, 171.830],
  ["M9", 458.680, 177.830],
  ["M9", 469.480, 215.830],
  ["M9", 469.480, 221.830],
  ["M9", 469.480, 227.830],
  ["M9", 458.680, 215.830],
  ["M9", 458.680, 221.830],
  ["M9", 458.680, 227.830],
  ["M9", 469.480, 265.830],
  ["M9", 469.480, 271.830],
  ["M9", 469.480, 277.830],
  ["M9", 458.680, 265.830],
  ["M9", 458.680, 271.830],
  ["M9", 458.680, 277.830],
  ["M9", 469.480, 315.830],
  ["M9", 469.480, 321.830],
  ["M9", 469.480, 327.830],
  ["M9", 458.680, 315.830],
  ["M9", 458.680, 321.830],
  ["M9", 458.680, 327.830],
  ["M9", 469.480, 365.830],
  ["M9", 469.480, 371.830],
  ["M9", 469.480, 377.830],
  ["M9", 458.680, 365.830],
  ["M9", 458.680, 371.830],
  ["M9", 458.680, 377.830],
  ["M9", 512.680, 15.830],
  ["M9", 512.680, 21.830],
  ["M9", 512.680, 27.830],
  ["M9", 512.680, 65.830],
  ["M9", 512.680, 71.830],
  ["M9", 512.680, 77.830],
  ["M9", 512.680, 115.830],
  ["M9", 512.680, 121.830],
  ["M9", 512.680, 127.830],
  ["M9", 512.680, 165.830],
  ["M9", 512.680, 171.830],
  ["M9", 512.680, 177.830],
  ["M9", 512.680, 215.830],
  ["M9", 512.680, 221.830],
  ["M9", 512.680, 227.830],
  ["M9", 512.680, 265.830],
  ["M9", 512.680, 271.830],
  ["M9", 512.680, 277.830],
  ["M9", 512.680, 315.830],
  ["M9", 512.680, 321.830],
  ["M9", 512.680, 327.830],
  ["M9", 512.680, 365.830],
  ["M9", 512.680, 371.830],
  ["M9", 512.680, 377.830],
  ["M9", 566.680, 15.830],
  ["M9", 566.680, 21.830],
  ["M9", 566.680, 27.830],
  ["M9", 555.880, 15.830],
  ["M9", 555.880, 21.830],
  ["M9", 555.880, 27.830],
  ["M9", 566.680, 65.830],
  ["M9", 566.680, 71.830],
  ["M9", 566.680, 77.830],
  ["M9", 555.880, 65.830],
  ["M9", 555.880, 71.830],
  ["M9", 555.880, 77.830],
  ["M9", 566.680, 115.830],
  ["M9", 566.680, 121.830],
  ["M9", 566.680, 127.830],
  ["M9", 555.880, 115.830],
  ["M9", 555.880, 121.830],
  ["M9", 555.880, 127.830],
  ["M9", 566.680, 165.830],
  ["M9", 566.680, 171.830],
  ["M9", 566.680, 177.830],
  ["M9", 555.880, 165.830],
  ["M9", 555.880, 171.830],
  ["M9", 555.880, 177.830],
  ["M9", 566.680, 215.830],
  ["M9", 566.680, 221.830],
  ["M9", 566.680, 227.830],
  ["M9", 555.880, 215.830],
  ["M9", 555.880, 221.830],
  ["M9", 555.880, 227.830],
  ["M9", 566.680, 265.830],
  ["M9", 566.680, 271.830],
  ["M9", 566.680, 277.830],
  ["M9", 555.880, 265.830],
  ["M9", 555.880, 271.830],
  ["M9", 555.880, 277.830],
  ["M9", 566.680, 315.830],
  ["M9", 566.680, 321.830],
  ["M9", 566.680, 327.830],
  ["M9", 555.880, 315.830],
  ["M9", 555.880, 321.830],
  ["M9", 555.880, 327.830],
  ["M9", 566.680, 365.830],
  ["M9", 566.680, 371.830],
  ["M9", 566.680, 377.830],
  ["M9", 555.880, 365.830],
  ["M9", 555.880, 371.830],
  ["M9", 555.880, 377.830],
]
