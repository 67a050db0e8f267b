include = "signoff/iocb.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/iocb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocb.shift.sdc"]

# The partition, from its own routed build
[[macro]]
name = "iocb_port"
lef = "build/iocb_port/views/iocb_port.lef"
lib = { slow = "build/iocb_port/views/iocb_port_ss.lib", typical = "build/iocb_port/views/iocb_port_tt.lib", fast = "build/iocb_port/views/iocb_port_ff.lib" }
gds = "build/iocb_port/11_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/iocb/synth/synth.v"
def = "build/iocb/12_final.def"
gds = "build/iocb/12_final.gds"

# Power from the sustained workload with the home node answering with
# CompDBIDResp. The grid is fed at the bumps that the floorplan assumes: a
# 16 um pad on every second regular M9 strap of a net, in rows 43.2 um apart,
# VDD and VSS staggered, each pad taken as five points along its strap.
[power]
workload = "test=workload,chi=comp_dbid"
sources.VDD = [
  ["M9", 5.68, 15.60], ["M9", 5.68, 18.60], ["M9", 5.68, 21.60], ["M9", 5.68, 24.60],
  ["M9", 5.68, 27.60], ["M9", 5.68, 58.80], ["M9", 5.68, 61.80], ["M9", 5.68, 64.80],
  ["M9", 5.68, 67.80], ["M9", 5.68, 70.80], ["M9", 5.68, 102.00], ["M9", 5.68, 105.00],
  ["M9", 5.68, 108.00], ["M9", 5.68, 111.00], ["M9", 5.68, 114.00], ["M9", 5.68, 145.20],
  ["M9", 5.68, 148.20], ["M9", 5.68, 151.20], ["M9", 5.68, 154.20], ["M9", 5.68, 157.20],
  ["M9", 48.88, 15.60], ["M9", 48.88, 18.60], ["M9", 48.88, 21.60], ["M9", 48.88, 24.60],
  ["M9", 48.88, 27.60], ["M9", 48.88, 58.80], ["M9", 48.88, 61.80], ["M9", 48.88, 64.80],
  ["M9", 48.88, 67.80], ["M9", 48.88, 70.80], ["M9", 48.88, 102.00], ["M9", 48.88, 105.00],
  ["M9", 48.88, 108.00], ["M9", 48.88, 111.00], ["M9", 48.88, 114.00], ["M9", 48.88, 145.20],
  ["M9", 48.88, 148.20], ["M9", 48.88, 151.20], ["M9", 48.88, 154.20], ["M9", 48.88, 157.20],
  ["M9", 92.08, 15.60], ["M9", 92.08, 18.60], ["M9", 92.08, 21.60], ["M9", 92.08, 24.60],
  ["M9", 92.08, 27.60], ["M9", 92.08, 58.80], ["M9", 92.08, 61.80], ["M9", 92.08, 64.80],
  ["M9", 92.08, 67.80], ["M9", 92.08, 70.80], ["M9", 92.08, 102.00], ["M9", 92.08, 105.00],
  ["M9", 92.08, 108.00], ["M9", 92.08, 111.00], ["M9", 92.08, 114.00], ["M9", 92.08, 145.20],
  ["M9", 92.08, 148.20], ["M9", 92.08, 151.20], ["M9", 92.08, 154.20], ["M9", 92.08, 157.20],
  ["M9", 135.28, 15.60], ["M9", 135.28, 18.60], ["M9", 135.28, 21.60], ["M9", 135.28, 24.60],
  ["M9", 135.28, 27.60], ["M9", 135.28, 58.80], ["M9", 135.28, 61.80], ["M9", 135.28, 64.80],
  ["M9", 135.28, 67.80], ["M9", 135.28, 70.80], ["M9", 135.28, 102.00], ["M9", 135.28, 105.00],
  ["M9", 135.28, 108.00], ["M9", 135.28, 111.00], ["M9", 135.28, 114.00], ["M9", 135.28, 145.20],
  ["M9", 135.28, 148.20], ["M9", 135.28, 151.20], ["M9", 135.28, 154.20], ["M9", 135.28, 157.20],
  ["M9", 178.48, 15.60], ["M9", 178.48, 18.60], ["M9", 178.48, 21.60], ["M9", 178.48, 24.60],
  ["M9", 178.48, 27.60], ["M9", 178.48, 58.80], ["M9", 178.48, 61.80], ["M9", 178.48, 64.80],
  ["M9", 178.48, 67.80], ["M9", 178.48, 70.80], ["M9", 178.48, 102.00], ["M9", 178.48, 105.00],
  ["M9", 178.48, 108.00], ["M9", 178.48, 111.00], ["M9", 178.48, 114.00], ["M9", 178.48, 145.20],
  ["M9", 178.48, 148.20], ["M9", 178.48, 151.20], ["M9", 178.48, 154.20], ["M9", 178.48, 157.20],
  ["M9", 221.68, 15.60], ["M9", 221.68, 18.60], ["M9", 221.68, 21.60], ["M9", 221.68, 24.60],
  ["M9", 221.68, 27.60], ["M9", 221.68, 58.80], ["M9", 221.68, 61.80], ["M9", 221.68, 64.80],
  ["M9", 221.68, 67.80], ["M9", 221.68, 70.80], ["M9", 221.68, 102.00], ["M9", 221.68, 105.00],
  ["M9", 221.68, 108.00], ["M9", 221.68, 111.00], ["M9", 221.68, 114.00], ["M9", 221.68, 145.20],
  ["M9", 221.68, 148.20], ["M9", 221.68, 151.20], ["M9", 221.68, 154.20], ["M9", 221.68, 157.20],
  ["M9", 264.88, 15.60], ["M9", 264.88, 18.60], ["M9", 264.88, 21.60], ["M9", 264.88, 24.60],
  ["M9", 264.88, 27.60], ["M9", 264.88, 58.80], ["M9", 264.88, 61.80], ["M9", 264.88, 64.80],
  ["M9", 264.88, 67.80], ["M9", 264.88, 70.80], ["M9", 264.88, 102.00], ["M9", 264.88, 105.00],
  ["M9", 264.88, 108.00], ["M9", 264.88, 111.00], ["M9", 264.88, 114.00], ["M9", 264.88, 145.20],
  ["M9", 264.88, 148.20], ["M9", 264.88, 151.20], ["M9", 264.88, 154.20], ["M9", 264.88, 157.20],
  ["M9", 308.08, 15.60], ["M9", 308.08, 18.60], ["M9", 308.08, 21.60], ["M9", 308.08, 24.60],
  ["M9", 308.08, 27.60], ["M9", 308.08, 58.80], ["M9", 308.08, 61.80], ["M9", 308.08, 64.80],
  ["M9", 308.08, 67.80], ["M9", 308.08, 70.80], ["M9", 308.08, 102.00], ["M9", 308.08, 105.00],
  ["M9", 308.08, 108.00], ["M9", 308.08, 111.00], ["M9", 308.08, 114.00], ["M9", 308.08, 145.20],
  ["M9", 308.08, 148.20], ["M9", 308.08, 151.20], ["M9", 308.08, 154.20], ["M9", 308.08, 157.20],
  ["M9", 351.28, 15.60], ["M9", 351.28, 18.60], ["M9", 351.28, 21.60], ["M9", 351.28, 24.60],
  ["M9", 351.28, 27.60], ["M9", 351.28, 58.80], ["M9", 351.28, 61.80], ["M9", 351.28, 64.80],
  ["M9", 351.28, 67.80], ["M9", 351.28, 70.80], ["M9", 351.28, 102.00], ["M9", 351.28, 105.00],
  ["M9", 351.28, 108.00], ["M9", 351.28, 111.00], ["M9", 351.28, 114.00], ["M9", 351.28, 145.20],
  ["M9", 351.28, 148.20], ["M9", 351.28, 151.20], ["M9", 351.28, 154.20], ["M9", 351.28, 157.20],
  ["M9", 394.48, 15.60], ["M9", 394.48, 18.60], ["M9", 394.48, 21.60], ["M9", 394.48, 24.60],
  ["M9", 394.48, 27.60], ["M9", 394.48, 58.80], ["M9", 394.48, 61.80], ["M9", 394.48, 64.80],
  ["M9", 394.48, 67.80], ["M9", 394.48, 70.80], ["M9", 394.48, 102.00], ["M9", 394.48, 105.00],
  ["M9", 394.48, 108.00], ["M9", 394.48, 111.00], ["M9", 394.48, 114.00], ["M9", 394.48, 145.20],
  ["M9", 394.48, 148.20], ["M9", 394.48, 151.20], ["M9", 394.48, 154.20], ["M9", 394.48, 157.20],
  ["M9", 437.68, 15.60], ["M9", 437.68, 18.60], ["M9", 437.68, 21.60], ["M9", 437.68, 24.60],
  ["M9", 437.68, 27.60], ["M9", 437.68, 58.80], ["M9", 437.68, 61.80], ["M9", 437.68, 64.80],
  ["M9", 437.68, 67.80], ["M9", 437.68, 70.80], ["M9", 437.68, 102.00], ["M9", 437.68, 105.00],
  ["M9", 437.68, 108.00], ["M9", 437.68, 111.00], ["M9", 437.68, 114.00], ["M9", 437.68, 145.20],
  ["M9", 437.68, 148.20], ["M9", 437.68, 151.20], ["M9", 437.68, 154.20], ["M9", 437.68, 157.20],
  ["M9", 480.88, 15.60], ["M9", 480.88, 18.60], ["M9", 480.88, 21.60], ["M9", 480.88, 24.60],
  ["M9", 480.88, 27.60], ["M9", 480.88, 58.80], ["M9", 480.88, 61.80], ["M9", 480.88, 64.80],
  ["M9", 480.88, 67.80], ["M9", 480.88, 70.80], ["M9", 480.88, 102.00], ["M9", 480.88, 105.00],
  ["M9", 480.88, 108.00], ["M9", 480.88, 111.00], ["M9", 480.88, 114.00], ["M9", 480.88, 145.20],
  ["M9", 480.88, 148.20], ["M9", 480.88, 151.20], ["M9", 480.88, 154.20], ["M9", 480.88, 157.20],
  ["M9", 524.08, 15.60], ["M9", 524.08, 18.60], ["M9", 524.08, 21.60], ["M9", 524.08, 24.60],
  ["M9", 524.08, 27.60], ["M9", 524.08, 58.80], ["M9", 524.08, 61.80], ["M9", 524.08, 64.80],
  ["M9", 524.08, 67.80], ["M9", 524.08, 70.80], ["M9", 524.08, 102.00], ["M9", 524.08, 105.00],
  ["M9", 524.08, 108.00], ["M9", 524.08, 111.00], ["M9", 524.08, 114.00], ["M9", 524.08, 145.20],
  ["M9", 524.08, 148.20], ["M9", 524.08, 151.20], ["M9", 524.08, 154.20], ["M9", 524.08, 157.20],
  ["M9", 567.28, 15.60], ["M9", 567.28, 18.60], ["M9", 567.28, 21.60], ["M9", 567.28, 24.60],
  ["M9", 567.28, 27.60], ["M9", 567.28, 58.80], ["M9", 567.28, 61.80], ["M9", 567.28, 64.80],
  ["M9", 567.28, 67.80], ["M9", 567.28, 70.80], ["M9", 567.28, 102.00], ["M9", 567.28, 105.00],
  ["M9", 567.28, 108.00], ["M9", 567.28, 111.00], ["M9", 567.28, 114.00], ["M9", 567.28, 145.20],
  ["M9", 567.28, 148.20], ["M9", 567.28, 151.20], ["M9", 567.28, 154.20], ["M9", 567.28, 157.20],
  ["M9", 610.48, 15.60], ["M9", 610.48, 18.60], ["M9", 610.48, 21.60], ["M9", 610.48, 24.60],
  ["M9", 610.48, 27.60], ["M9", 610.48, 58.80], ["M9", 610.48, 61.80], ["M9", 610.48, 64.80],
  ["M9", 610.48, 67.80], ["M9", 610.48, 70.80], ["M9", 610.48, 102.00], ["M9", 610.48, 105.00],
  ["M9", 610.48, 108.00], ["M9", 610.48, 111.00], ["M9", 610.48, 114.00], ["M9", 610.48, 145.20],
  ["M9", 610.48, 148.20], ["M9", 610.48, 151.20], ["M9", 610.48, 154.20], ["M9", 610.48, 157.20],
  ["M9", 653.68, 15.60], ["M9", 653.68, 18.60], ["M9", 653.68, 21.60], ["M9", 653.68, 24.60],
  ["M9", 653.68, 27.60], ["M9", 653.68, 58.80], ["M9", 653.68, 61.80], ["M9", 653.68, 64.80],
  ["M9", 653.68, 67.80], ["M9", 653.68, 70.80], ["M9", 653.68, 102.00], ["M9", 653.68, 105.00],
  ["M9", 653.68, 108.00], ["M9", 653.68, 111.00], ["M9", 653.68, 114.00], ["M9", 653.68, 145.20],
  ["M9", 653.68, 148.20], ["M9", 653.68, 151.20], ["M9", 653.68, 154.20], ["M9", 653.68, 157.20],
  ["M9", 696.88, 15.60], ["M9", 696.88, 18.60], ["M9", 696.88, 21.60], ["M9", 696.88, 24.60],
  ["M9", 696.88, 27.60], ["M9", 696.88, 58.80], ["M9", 696.88, 61.80], ["M9", 696.88, 64.80],
  ["M9", 696.88, 67.80], ["M9", 696.88, 70.80], ["M9", 696.88, 102.00], ["M9", 696.88, 105.00],
  ["M9", 696.88, 108.00], ["M9", 696.88, 111.00], ["M9", 696.88, 114.00], ["M9", 696.88, 145.20],
  ["M9", 696.88, 148.20], ["M9", 696.88, 151.20], ["M9", 696.88, 154.20], ["M9", 696.88, 157.20],
]
sources.VSS = [
  ["M9", 24.68, 37.20], ["M9", 24.68, 40.20], ["M9", 24.68, 43.20], ["M9", 24.68, 46.20],
  ["M9", 24.68, 49.20], ["M9", 24.68, 80.40], ["M9", 24.68, 83.40], ["M9", 24.68, 86.40],
  ["M9", 24.68, 89.40], ["M9", 24.68, 92.40], ["M9", 24.68, 123.60], ["M9", 24.68, 126.60],
  ["M9", 24.68, 129.60], ["M9", 24.68, 132.60], ["M9", 24.68, 135.60], ["M9", 67.88, 37.20],
  ["M9", 67.88, 40.20], ["M9", 67.88, 43.20], ["M9", 67.88, 46.20], ["M9", 67.88, 49.20],
  ["M9", 67.88, 80.40], ["M9", 67.88, 83.40], ["M9", 67.88, 86.40], ["M9", 67.88, 89.40],
  ["M9", 67.88, 92.40], ["M9", 67.88, 123.60], ["M9", 67.88, 126.60], ["M9", 67.88, 129.60],
  ["M9", 67.88, 132.60], ["M9", 67.88, 135.60], ["M9", 111.08, 37.20], ["M9", 111.08, 40.20],
  ["M9", 111.08, 43.20], ["M9", 111.08, 46.20], ["M9", 111.08, 49.20], ["M9", 111.08, 80.40],
  ["M9", 111.08, 83.40], ["M9", 111.08, 86.40], ["M9", 111.08, 89.40], ["M9", 111.08, 92.40],
  ["M9", 111.08, 123.60], ["M9", 111.08, 126.60], ["M9", 111.08, 129.60], ["M9", 111.08, 132.60],
  ["M9", 111.08, 135.60], ["M9", 154.28, 37.20], ["M9", 154.28, 40.20], ["M9", 154.28, 43.20],
  ["M9", 154.28, 46.20], ["M9", 154.28, 49.20], ["M9", 154.28, 80.40], ["M9", 154.28, 83.40],
  ["M9", 154.28, 86.40], ["M9", 154.28, 89.40], ["M9", 154.28, 92.40], ["M9", 154.28, 123.60],
  ["M9", 154.28, 126.60], ["M9", 154.28, 129.60], ["M9", 154.28, 132.60], ["M9", 154.28, 135.60],
  ["M9", 197.48, 37.20], ["M9", 197.48, 40.20], ["M9", 197.48, 43.20], ["M9", 197.48, 46.20],
  ["M9", 197.48, 49.20], ["M9", 197.48, 80.40], ["M9", 197.48, 83.40], ["M9", 197.48, 86.40],
  ["M9", 197.48, 89.40], ["M9", 197.48, 92.40], ["M9", 197.48, 123.60], ["M9", 197.48, 126.60],
  ["M9", 197.48, 129.60], ["M9", 197.48, 132.60], ["M9", 197.48, 135.60], ["M9", 240.68, 37.20],
  ["M9", 240.68, 40.20], ["M9", 240.68, 43.20], ["M9", 240.68, 46.20], ["M9", 240.68, 49.20],
  ["M9", 240.68, 80.40], ["M9", 240.68, 83.40], ["M9", 240.68, 86.40], ["M9", 240.68, 89.40],
  ["M9", 240.68, 92.40], ["M9", 240.68, 123.60], ["M9", 240.68, 126.60], ["M9", 240.68, 129.60],
  ["M9", 240.68, 132.60], ["M9", 240.68, 135.60], ["M9", 283.88, 37.20], ["M9", 283.88, 40.20],
  ["M9", 283.88, 43.20], ["M9", 283.88, 46.20], ["M9", 283.88, 49.20], ["M9", 283.88, 80.40],
  ["M9", 283.88, 83.40], ["M9", 283.88, 86.40], ["M9", 283.88, 89.40], ["M9", 283.88, 92.40],
  ["M9", 283.88, 123.60], ["M9", 283.88, 126.60], ["M9", 283.88, 129.60], ["M9", 283.88, 132.60],
  ["M9", 283.88, 135.60], ["M9", 327.08, 37.20], ["M9", 327.08, 40.20], ["M9", 327.08, 43.20],
  ["M9", 327.08, 46.20], ["M9", 327.08, 49.20], ["M9", 327.08, 80.40], ["M9", 327.08, 83.40],
  ["M9", 327.08, 86.40], ["M9", 327.08, 89.40], ["M9", 327.08, 92.40], ["M9", 327.08, 123.60],
  ["M9", 327.08, 126.60], ["M9", 327.08, 129.60], ["M9", 327.08, 132.60], ["M9", 327.08, 135.60],
  ["M9", 370.28, 37.20], ["M9", 370.28, 40.20], ["M9", 370.28, 43.20], ["M9", 370.28, 46.20],
  ["M9", 370.28, 49.20], ["M9", 370.28, 80.40], ["M9", 370.28, 83.40], ["M9", 370.28, 86.40],
  ["M9", 370.28, 89.40], ["M9", 370.28, 92.40], ["M9", 370.28, 123.60], ["M9", 370.28, 126.60],
  ["M9", 370.28, 129.60], ["M9", 370.28, 132.60], ["M9", 370.28, 135.60], ["M9", 413.48, 37.20],
  ["M9", 413.48, 40.20], ["M9", 413.48, 43.20], ["M9", 413.48, 46.20], ["M9", 413.48, 49.20],
  ["M9", 413.48, 80.40], ["M9", 413.48, 83.40], ["M9", 413.48, 86.40], ["M9", 413.48, 89.40],
  ["M9", 413.48, 92.40], ["M9", 413.48, 123.60], ["M9", 413.48, 126.60], ["M9", 413.48, 129.60],
  ["M9", 413.48, 132.60], ["M9", 413.48, 135.60], ["M9", 456.68, 37.20], ["M9", 456.68, 40.20],
  ["M9", 456.68, 43.20], ["M9", 456.68, 46.20], ["M9", 456.68, 49.20], ["M9", 456.68, 80.40],
  ["M9", 456.68, 83.40], ["M9", 456.68, 86.40], ["M9", 456.68, 89.40], ["M9", 456.68, 92.40],
  ["M9", 456.68, 123.60], ["M9", 456.68, 126.60], ["M9", 456.68, 129.60], ["M9", 456.68, 132.60],
  ["M9", 456.68, 135.60], ["M9", 499.88, 37.20], ["M9", 499.88, 40.20], ["M9", 499.88, 43.20],
  ["M9", 499.88, 46.20], ["M9", 499.88, 49.20], ["M9", 499.88, 80.40], ["M9", 499.88, 83.40],
  ["M9", 499.88, 86.40], ["M9", 499.88, 89.40], ["M9", 499.88, 92.40], ["M9", 499.88, 123.60],
  ["M9", 499.88, 126.60], ["M9", 499.88, 129.60], ["M9", 499.88, 132.60], ["M9", 499.88, 135.60],
  ["M9", 543.08, 37.20], ["M9", 543.08, 40.20], ["M9", 543.08, 43.20], ["M9", 543.08, 46.20],
  ["M9", 543.08, 49.20], ["M9", 543.08, 80.40], ["M9", 543.08, 83.40], ["M9", 543.08, 86.40],
  ["M9", 543.08, 89.40], ["M9", 543.08, 92.40], ["M9", 543.08, 123.60], ["M9", 543.08, 126.60],
  ["M9", 543.08, 129.60], ["M9", 543.08, 132.60], ["M9", 543.08, 135.60], ["M9", 586.28, 37.20],
  ["M9", 586.28, 40.20], ["M9", 586.28, 43.20], ["M9", 586.28, 46.20], ["M9", 586.28, 49.20],
  ["M9", 586.28, 80.40], ["M9", 586.28, 83.40], ["M9", 586.28, 86.40], ["M9", 586.28, 89.40],
  ["M9", 586.28, 92.40], ["M9", 586.28, 123.60], ["M9", 586.28, 126.60], ["M9", 586.28, 129.60],
  ["M9", 586.28, 132.60], ["M9", 586.28, 135.60], ["M9", 629.48, 37.20], ["M9", 629.48, 40.20],
  ["M9", 629.48, 43.20], ["M9", 629.48, 46.20], ["M9", 629.48, 49.20], ["M9", 629.48, 80.40],
  ["M9", 629.48, 83.40], ["M9", 629.48, 86.40], ["M9", 629.48, 89.40], ["M9", 629.48, 92.40],
  ["M9", 629.48, 123.60], ["M9", 629.48, 126.60], ["M9", 629.48, 129.60], ["M9", 629.48, 132.60],
  ["M9", 629.48, 135.60], ["M9", 672.68, 37.20], ["M9", 672.68, 40.20], ["M9", 672.68, 43.20],
  ["M9", 672.68, 46.20], ["M9", 672.68, 49.20], ["M9", 672.68, 80.40], ["M9", 672.68, 83.40],
  ["M9", 672.68, 86.40], ["M9", 672.68, 89.40], ["M9", 672.68, 92.40], ["M9", 672.68, 123.60],
  ["M9", 672.68, 126.60], ["M9", 672.68, 129.60], ["M9", 672.68, 132.60], ["M9", 672.68, 135.60],
  ["M9", 715.88, 37.20], ["M9", 715.88, 40.20], ["M9", 715.88, 43.20], ["M9", 715.88, 46.20],
  ["M9", 715.88, 49.20], ["M9", 715.88, 80.40], ["M9", 715.88, 83.40], ["M9", 715.88, 86.40],
  ["M9", 715.88, 89.40], ["M9", 715.88, 92.40], ["M9", 715.88, 123.60], ["M9", 715.88, 126.60],
  ["M9", 715.88, 129.60], ["M9", 715.88, 132.60], ["M9", 715.88, 135.60],
]

# Scan ports
# The chains are idle in func, and take 40% of the shift period at each end
# in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.111]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.111]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

# Functional ports keep their functional budgets in shift.
[[timing.port]]
name = "strm*_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "chi_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"
