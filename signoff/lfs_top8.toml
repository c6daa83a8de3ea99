include = "signoff/lfs_top8.limits.toml"
design = "designs/lfs_top8.json"
patience = 4

# The eight-lane derivative. It is built on the updated kit from its first
# synthesis, so it is timed with the updated extraction rules at every corner,
# and its lanes are the released lane after the kit-update ECO. As for the
# ECO configurations, the updated technology LEF is not named as
# platform.lef, since it states no resistance.
[files]
synth = "build/synth/lfs_top8/lfs_top8.v"
def = "build/top8/route.def"
gds = "build/top8/lfs_top8.gds"

[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit_update/rcx_patterns.rules"

# Bump sites written by the power grid stage (make top8-bump-sources)
[power]
sources.VDD = [["M9", 43.065, 30.610], ["M9", 43.065, 32.610], ["M9", 43.065, 34.610], ["M9", 43.065, 36.610], ["M9", 43.065, 38.610], ["M9", 43.065, 40.610], ["M9", 43.065, 42.610], ["M9", 43.065, 44.610], ["M9", 43.065, 46.610], ["M9", 43.065, 138.610], ["M9", 43.065, 140.610], ["M9", 43.065, 142.610], ["M9", 43.065, 144.610], ["M9", 43.065, 146.610], ["M9", 43.065, 148.610], ["M9", 43.065, 150.610], ["M9", 43.065, 152.610], ["M9", 43.065, 154.610], ["M9", 43.065, 246.610], ["M9", 43.065, 248.610], ["M9", 43.065, 250.610], ["M9", 43.065, 252.610], ["M9", 43.065, 254.610], ["M9", 43.065, 256.610], ["M9", 43.065, 258.610], ["M9", 43.065, 260.610], ["M9", 43.065, 262.610], ["M9", 43.065, 354.610], ["M9", 43.065, 356.610], ["M9", 43.065, 358.610], ["M9", 43.065, 360.610], ["M9", 43.065, 362.610], ["M9", 43.065, 364.610], ["M9", 43.065, 366.610], ["M9", 43.065, 368.610], ["M9", 43.065, 370.610], ["M9", 97.065, 84.610], ["M9", 97.065, 86.610], ["M9", 97.065, 88.610], ["M9", 97.065, 90.610], ["M9", 97.065, 92.610], ["M9", 97.065, 94.610], ["M9", 97.065, 96.610], ["M9", 97.065, 98.610], ["M9", 97.065, 100.610], ["M9", 97.065, 192.610], ["M9", 97.065, 194.610], ["M9", 97.065, 196.610], ["M9", 97.065, 198.610], ["M9", 97.065, 200.610], ["M9", 97.065, 202.610], ["M9", 97.065, 204.610], ["M9", 97.065, 206.610], ["M9", 97.065, 208.610], ["M9", 97.065, 300.610], ["M9", 97.065, 302.610], ["M9", 97.065, 304.610], ["M9", 97.065, 306.610], ["M9", 97.065, 308.610], ["M9", 97.065, 310.610], ["M9", 97.065, 312.610], ["M9", 97.065, 314.610], ["M9", 97.065, 316.610], ["M9", 97.065, 408.610], ["M9", 97.065, 410.610], ["M9", 97.065, 412.610], ["M9", 97.065, 414.610], ["M9", 97.065, 416.610], ["M9", 97.065, 418.610], ["M9", 97.065, 420.610], ["M9", 97.065, 422.610], ["M9", 97.065, 424.610], ["M9", 151.065, 30.610], ["M9", 151.065, 32.610], ["M9", 151.065, 34.610], ["M9", 151.065, 36.610], ["M9", 151.065, 38.610], ["M9", 151.065, 40.610], ["M9", 151.065, 42.610], ["M9", 151.065, 44.610], ["M9", 151.065, 46.610], ["M9", 151.065, 138.610], ["M9", 151.065, 140.610], ["M9", 151.065, 142.610], ["M9", 151.065, 144.610], ["M9", 151.065, 146.610], ["M9", 151.065, 148.610], ["M9", 151.065, 150.610], ["M9", 151.065, 152.610], ["M9", 151.065, 154.610], ["M9", 151.065, 246.610], ["M9", 151.065, 248.610], ["M9", 151.065, 250.610], ["M9", 151.065, 252.610], ["M9", 151.065, 254.610], ["M9", 151.065, 256.610], ["M9", 151.065, 258.610], ["M9", 151.065, 260.610], ["M9", 151.065, 262.610], ["M9", 151.065, 354.610], ["M9", 151.065, 356.610], ["M9", 151.065, 358.610], ["M9", 151.065, 360.610], ["M9", 151.065, 362.610], ["M9", 151.065, 364.610], ["M9", 151.065, 366.610], ["M9", 151.065, 368.610], ["M9", 151.065, 370.610], ["M9", 205.065, 84.610], ["M9", 205.065, 86.610], ["M9", 205.065, 88.610], ["M9", 205.065, 90.610], ["M9", 205.065, 92.610], ["M9", 205.065, 94.610], ["M9", 205.065, 96.610], ["M9", 205.065, 98.610], ["M9", 205.065, 100.610], ["M9", 205.065, 192.610], ["M9", 205.065, 194.610], ["M9", 205.065, 196.610], ["M9", 205.065, 198.610], ["M9", 205.065, 200.610], ["M9", 205.065, 202.610], ["M9", 205.065, 204.610], ["M9", 205.065, 206.610], ["M9", 205.065, 208.610], ["M9", 205.065, 300.610], ["M9", 205.065, 302.610], ["M9", 205.065, 304.610], ["M9", 205.065, 306.610], ["M9", 205.065, 308.610], ["M9", 205.065, 310.610], ["M9", 205.065, 312.610], ["M9", 205.065, 314.610], ["M9", 205.065, 316.610], ["M9", 205.065, 408.610], ["M9", 205.065, 410.610], ["M9", 205.065, 412.610], ["M9", 205.065, 414.610], ["M9", 205.065, 416.610], ["M9", 205.065, 418.610], ["M9", 205.065, 420.610], ["M9", 205.065, 422.610], ["M9", 205.065, 424.610], ["M9", 259.065, 30.610], ["M9", 259.065, 32.610], ["M9", 259.065, 34.610], ["M9", 259.065, 36.610], ["M9", 259.065, 38.610], ["M9", 259.065, 40.610], ["M9", 259.065, 42.610], ["M9", 259.065, 44.610], ["M9", 259.065, 46.610], ["M9", 259.065, 138.610], ["M9", 259.065, 140.610], ["M9", 259.065, 142.610], ["M9", 259.065, 144.610], ["M9", 259.065, 146.610], ["M9", 259.065, 148.610], ["M9", 259.065, 150.610], ["M9", 259.065, 152.610], ["M9", 259.065, 154.610], ["M9", 259.065, 246.610], ["M9", 259.065, 248.610], ["M9", 259.065, 250.610], ["M9", 259.065, 252.610], ["M9", 259.065, 254.610], ["M9", 259.065, 256.610], ["M9", 259.065, 258.610], ["M9", 259.065, 260.610], ["M9", 259.065, 262.610], ["M9", 259.065, 354.610], ["M9", 259.065, 356.610], ["M9", 259.065, 358.610], ["M9", 259.065, 360.610], ["M9", 259.065, 362.610], ["M9", 259.065, 364.610], ["M9", 259.065, 366.610], ["M9", 259.065, 368.610], ["M9", 259.065, 370.610], ["M9", 313.065, 84.610], ["M9", 313.065, 86.610], ["M9", 313.065, 88.610], ["M9", 313.065, 90.610], ["M9", 313.065, 92.610], ["M9", 313.065, 94.610], ["M9", 313.065, 96.610], ["M9", 313.065, 98.610], ["M9", 313.065, 100.610], ["M9", 313.065, 192.610], ["M9", 313.065, 194.610], ["M9", 313.065, 196.610], ["M9", 313.065, 198.610], ["M9", 313.065, 200.610], ["M9", 313.065, 202.610], ["M9", 313.065, 204.610], ["M9", 313.065, 206.610], ["M9", 313.065, 208.610], ["M9", 313.065, 300.610], ["M9", 313.065, 302.610], ["M9", 313.065, 304.610], ["M9", 313.065, 306.610], ["M9", 313.065, 308.610], ["M9", 313.065, 310.610], ["M9", 313.065, 312.610], ["M9", 313.065, 314.610], ["M9", 313.065, 316.610], ["M9", 313.065, 408.610], ["M9", 313.065, 410.610], ["M9", 313.065, 412.610], ["M9", 313.065, 414.610], ["M9", 313.065, 416.610], ["M9", 313.065, 418.610], ["M9", 313.065, 420.610], ["M9", 313.065, 422.610], ["M9", 313.065, 424.610], ["M9", 367.065, 30.610], ["M9", 367.065, 32.610], ["M9", 367.065, 34.610], ["M9", 367.065, 36.610], ["M9", 367.065, 38.610], ["M9", 367.065, 40.610], ["M9", 367.065, 42.610], ["M9", 367.065, 44.610], ["M9", 367.065, 46.610], ["M9", 367.065, 138.610], ["M9", 367.065, 140.610], ["M9", 367.065, 142.610], ["M9", 367.065, 144.610], ["M9", 367.065, 146.610], ["M9", 367.065, 148.610], ["M9", 367.065, 150.610], ["M9", 367.065, 152.610], ["M9", 367.065, 154.610], ["M9", 367.065, 246.610], ["M9", 367.065, 248.610], ["M9", 367.065, 250.610], ["M9", 367.065, 252.610], ["M9", 367.065, 254.610], ["M9", 367.065, 256.610], ["M9", 367.065, 258.610], ["M9", 367.065, 260.610], ["M9", 367.065, 262.610], ["M9", 367.065, 354.610], ["M9", 367.065, 356.610], ["M9", 367.065, 358.610], ["M9", 367.065, 360.610], ["M9", 367.065, 362.610], ["M9", 367.065, 364.610], ["M9", 367.065, 366.610], ["M9", 367.065, 368.610], ["M9", 367.065, 370.610], ["M9", 421.065, 84.610], ["M9", 421.065, 86.610], ["M9", 421.065, 88.610], ["M9", 421.065, 90.610], ["M9", 421.065, 92.610], ["M9", 421.065, 94.610], ["M9", 421.065, 96.610], ["M9", 421.065, 98.610], ["M9", 421.065, 100.610], ["M9", 421.065, 192.610], ["M9", 421.065, 194.610], ["M9", 421.065, 196.610], ["M9", 421.065, 198.610], ["M9", 421.065, 200.610], ["M9", 421.065, 202.610], ["M9", 421.065, 204.610], ["M9", 421.065, 206.610], ["M9", 421.065, 208.610], ["M9", 421.065, 300.610], ["M9", 421.065, 302.610], ["M9", 421.065, 304.610], ["M9", 421.065, 306.610], ["M9", 421.065, 308.610], ["M9", 421.065, 310.610], ["M9", 421.065, 312.610], ["M9", 421.065, 314.610], ["M9", 421.065, 316.610], ["M9", 421.065, 408.610], ["M9", 421.065, 410.610], ["M9", 421.065, 412.610], ["M9", 421.065, 414.610], ["M9", 421.065, 416.610], ["M9", 421.065, 418.610], ["M9", 421.065, 420.610], ["M9", 421.065, 422.610], ["M9", 421.065, 424.610], ["M9", 475.065, 30.610], ["M9", 475.065, 32.610], ["M9", 475.065, 34.610], ["M9", 475.065, 36.610], ["M9", 475.065, 38.610], ["M9", 475.065, 40.610], ["M9", 475.065, 42.610], ["M9", 475.065, 44.610], ["M9", 475.065, 46.610], ["M9", 475.065, 138.610], ["M9", 475.065, 140.610], ["M9", 475.065, 142.610], ["M9", 475.065, 144.610], ["M9", 475.065, 146.610], ["M9", 475.065, 148.610], ["M9", 475.065, 150.610], ["M9", 475.065, 152.610], ["M9", 475.065, 154.610], ["M9", 475.065, 246.610], ["M9", 475.065, 248.610], ["M9", 475.065, 250.610], ["M9", 475.065, 252.610], ["M9", 475.065, 254.610], ["M9", 475.065, 256.610], ["M9", 475.065, 258.610], ["M9", 475.065, 260.610], ["M9", 475.065, 262.610], ["M9", 475.065, 354.610], ["M9", 475.065, 356.610], ["M9", 475.065, 358.610], ["M9", 475.065, 360.610], ["M9", 475.065, 362.610], ["M9", 475.065, 364.610], ["M9", 475.065, 366.610], ["M9", 475.065, 368.610], ["M9", 475.065, 370.610], ["M9", 529.065, 84.610], ["M9", 529.065, 86.610], ["M9", 529.065, 88.610], ["M9", 529.065, 90.610], ["M9", 529.065, 92.610], ["M9", 529.065, 94.610], ["M9", 529.065, 96.610], ["M9", 529.065, 98.610], ["M9", 529.065, 100.610], ["M9", 529.065, 192.610], ["M9", 529.065, 194.610], ["M9", 529.065, 196.610], ["M9", 529.065, 198.610], ["M9", 529.065, 200.610], ["M9", 529.065, 202.610], ["M9", 529.065, 204.610], ["M9", 529.065, 206.610], ["M9", 529.065, 208.610], ["M9", 529.065, 300.610], ["M9", 529.065, 302.610], ["M9", 529.065, 304.610], ["M9", 529.065, 306.610], ["M9", 529.065, 308.610], ["M9", 529.065, 310.610], ["M9", 529.065, 312.610], ["M9", 529.065, 314.610], ["M9", 529.065, 316.610], ["M9", 529.065, 408.610], ["M9", 529.065, 410.610], ["M9", 529.065, 412.610], ["M9", 529.065, 414.610], ["M9", 529.065, 416.610], ["M9", 529.065, 418.610], ["M9", 529.065, 420.610], ["M9", 529.065, 422.610], ["M9", 529.065, 424.610], ["M9", 583.065, 30.610], ["M9", 583.065, 32.610], ["M9", 583.065, 34.610], ["M9", 583.065, 36.610], ["M9", 583.065, 38.610], ["M9", 583.065, 40.610], ["M9", 583.065, 42.610], ["M9", 583.065, 44.610], ["M9", 583.065, 46.610], ["M9", 583.065, 138.610], ["M9", 583.065, 140.610], ["M9", 583.065, 142.610], ["M9", 583.065, 144.610], ["M9", 583.065, 146.610], ["M9", 583.065, 148.610], ["M9", 583.065, 150.610], ["M9", 583.065, 152.610], ["M9", 583.065, 154.610], ["M9", 583.065, 246.610], ["M9", 583.065, 248.610], ["M9", 583.065, 250.610], ["M9", 583.065, 252.610], ["M9", 583.065, 254.610], ["M9", 583.065, 256.610], ["M9", 583.065, 258.610], ["M9", 583.065, 260.610], ["M9", 583.065, 262.610], ["M9", 583.065, 354.610], ["M9", 583.065, 356.610], ["M9", 583.065, 358.610], ["M9", 583.065, 360.610], ["M9", 583.065, 362.610], ["M9", 583.065, 364.610], ["M9", 583.065, 366.610], ["M9", 583.065, 368.610], ["M9", 583.065, 370.610], ["M9", 637.065, 84.610], ["M9", 637.065, 86.610], ["M9", 637.065, 88.610], ["M9", 637.065, 90.610], ["M9", 637.065, 92.610], ["M9", 637.065, 94.610], ["M9", 637.065, 96.610], ["M9", 637.065, 98.610], ["M9", 637.065, 100.610], ["M9", 637.065, 192.610], ["M9", 637.065, 194.610], ["M9", 637.065, 196.610], ["M9", 637.065, 198.610], ["M9", 637.065, 200.610], ["M9", 637.065, 202.610], ["M9", 637.065, 204.610], ["M9", 637.065, 206.610], ["M9", 637.065, 208.610], ["M9", 637.065, 300.610], ["M9", 637.065, 302.610], ["M9", 637.065, 304.610], ["M9", 637.065, 306.610], ["M9", 637.065, 308.610], ["M9", 637.065, 310.610], ["M9", 637.065, 312.610], ["M9", 637.065, 314.610], ["M9", 637.065, 316.610], ["M9", 637.065, 408.610], ["M9", 637.065, 410.610], ["M9", 637.065, 412.610], ["M9", 637.065, 414.610], ["M9", 637.065, 416.610], ["M9", 637.065, 418.610], ["M9", 637.065, 420.610], ["M9", 637.065, 422.610], ["M9", 637.065, 424.610]]
sources.VSS = [["M9", 45.765, 84.610], ["M9", 45.765, 86.610], ["M9", 45.765, 88.610], ["M9", 45.765, 90.610], ["M9", 45.765, 92.610], ["M9", 45.765, 94.610], ["M9", 45.765, 96.610], ["M9", 45.765, 98.610], ["M9", 45.765, 100.610], ["M9", 45.765, 192.610], ["M9", 45.765, 194.610], ["M9", 45.765, 196.610], ["M9", 45.765, 198.610], ["M9", 45.765, 200.610], ["M9", 45.765, 202.610], ["M9", 45.765, 204.610], ["M9", 45.765, 206.610], ["M9", 45.765, 208.610], ["M9", 45.765, 300.610], ["M9", 45.765, 302.610], ["M9", 45.765, 304.610], ["M9", 45.765, 306.610], ["M9", 45.765, 308.610], ["M9", 45.765, 310.610], ["M9", 45.765, 312.610], ["M9", 45.765, 314.610], ["M9", 45.765, 316.610], ["M9", 45.765, 408.610], ["M9", 45.765, 410.610], ["M9", 45.765, 412.610], ["M9", 45.765, 414.610], ["M9", 45.765, 416.610], ["M9", 45.765, 418.610], ["M9", 45.765, 420.610], ["M9", 45.765, 422.610], ["M9", 45.765, 424.610], ["M9", 99.765, 30.610], ["M9", 99.765, 32.610], ["M9", 99.765, 34.610], ["M9", 99.765, 36.610], ["M9", 99.765, 38.610], ["M9", 99.765, 40.610], ["M9", 99.765, 42.610], ["M9", 99.765, 44.610], ["M9", 99.765, 46.610], ["M9", 99.765, 138.610], ["M9", 99.765, 140.610], ["M9", 99.765, 142.610], ["M9", 99.765, 144.610], ["M9", 99.765, 146.610], ["M9", 99.765, 148.610], ["M9", 99.765, 150.610], ["M9", 99.765, 152.610], ["M9", 99.765, 154.610], ["M9", 99.765, 246.610], ["M9", 99.765, 248.610], ["M9", 99.765, 250.610], ["M9", 99.765, 252.610], ["M9", 99.765, 254.610], ["M9", 99.765, 256.610], ["M9", 99.765, 258.610], ["M9", 99.765, 260.610], ["M9", 99.765, 262.610], ["M9", 99.765, 354.610], ["M9", 99.765, 356.610], ["M9", 99.765, 358.610], ["M9", 99.765, 360.610], ["M9", 99.765, 362.610], ["M9", 99.765, 364.610], ["M9", 99.765, 366.610], ["M9", 99.765, 368.610], ["M9", 99.765, 370.610], ["M9", 153.765, 84.610], ["M9", 153.765, 86.610], ["M9", 153.765, 88.610], ["M9", 153.765, 90.610], ["M9", 153.765, 92.610], ["M9", 153.765, 94.610], ["M9", 153.765, 96.610], ["M9", 153.765, 98.610], ["M9", 153.765, 100.610], ["M9", 153.765, 192.610], ["M9", 153.765, 194.610], ["M9", 153.765, 196.610], ["M9", 153.765, 198.610], ["M9", 153.765, 200.610], ["M9", 153.765, 202.610], ["M9", 153.765, 204.610], ["M9", 153.765, 206.610], ["M9", 153.765, 208.610], ["M9", 153.765, 300.610], ["M9", 153.765, 302.610], ["M9", 153.765, 304.610], ["M9", 153.765, 306.610], ["M9", 153.765, 308.610], ["M9", 153.765, 310.610], ["M9", 153.765, 312.610], ["M9", 153.765, 314.610], ["M9", 153.765, 316.610], ["M9", 153.765, 408.610], ["M9", 153.765, 410.610], ["M9", 153.765, 412.610], ["M9", 153.765, 414.610], ["M9", 153.765, 416.610], ["M9", 153.765, 418.610], ["M9", 153.765, 420.610], ["M9", 153.765, 422.610], ["M9", 153.765, 424.610], ["M9", 207.765, 30.610], ["M9", 207.765, 32.610], ["M9", 207.765, 34.610], ["M9", 207.765, 36.610], ["M9", 207.765, 38.610], ["M9", 207.765, 40.610], ["M9", 207.765, 42.610], ["M9", 207.765, 44.610], ["M9", 207.765, 46.610], ["M9", 207.765, 138.610], ["M9", 207.765, 140.610], ["M9", 207.765, 142.610], ["M9", 207.765, 144.610], ["M9", 207.765, 146.610], ["M9", 207.765, 148.610], ["M9", 207.765, 150.610], ["M9", 207.765, 152.610], ["M9", 207.765, 154.610], ["M9", 207.765, 246.610], ["M9", 207.765, 248.610], ["M9", 207.765, 250.610], ["M9", 207.765, 252.610], ["M9", 207.765, 254.610], ["M9", 207.765, 256.610], ["M9", 207.765, 258.610], ["M9", 207.765, 260.610], ["M9", 207.765, 262.610], ["M9", 207.765, 354.610], ["M9", 207.765, 356.610], ["M9", 207.765, 358.610], ["M9", 207.765, 360.610], ["M9", 207.765, 362.610], ["M9", 207.765, 364.610], ["M9", 207.765, 366.610], ["M9", 207.765, 368.610], ["M9", 207.765, 370.610], ["M9", 261.765, 84.610], ["M9", 261.765, 86.610], ["M9", 261.765, 88.610], ["M9", 261.765, 90.610], ["M9", 261.765, 92.610], ["M9", 261.765, 94.610], ["M9", 261.765, 96.610], ["M9", 261.765, 98.610], ["M9", 261.765, 100.610], ["M9", 261.765, 192.610], ["M9", 261.765, 194.610], ["M9", 261.765, 196.610], ["M9", 261.765, 198.610], ["M9", 261.765, 200.610], ["M9", 261.765, 202.610], ["M9", 261.765, 204.610], ["M9", 261.765, 206.610], ["M9", 261.765, 208.610], ["M9", 261.765, 300.610], ["M9", 261.765, 302.610], ["M9", 261.765, 304.610], ["M9", 261.765, 306.610], ["M9", 261.765, 308.610], ["M9", 261.765, 310.610], ["M9", 261.765, 312.610], ["M9", 261.765, 314.610], ["M9", 261.765, 316.610], ["M9", 261.765, 408.610], ["M9", 261.765, 410.610], ["M9", 261.765, 412.610], ["M9", 261.765, 414.610], ["M9", 261.765, 416.610], ["M9", 261.765, 418.610], ["M9", 261.765, 420.610], ["M9", 261.765, 422.610], ["M9", 261.765, 424.610], ["M9", 315.765, 30.610], ["M9", 315.765, 32.610], ["M9", 315.765, 34.610], ["M9", 315.765, 36.610], ["M9", 315.765, 38.610], ["M9", 315.765, 40.610], ["M9", 315.765, 42.610], ["M9", 315.765, 44.610], ["M9", 315.765, 46.610], ["M9", 315.765, 138.610], ["M9", 315.765, 140.610], ["M9", 315.765, 142.610], ["M9", 315.765, 144.610], ["M9", 315.765, 146.610], ["M9", 315.765, 148.610], ["M9", 315.765, 150.610], ["M9", 315.765, 152.610], ["M9", 315.765, 154.610], ["M9", 315.765, 246.610], ["M9", 315.765, 248.610], ["M9", 315.765, 250.610], ["M9", 315.765, 252.610], ["M9", 315.765, 254.610], ["M9", 315.765, 256.610], ["M9", 315.765, 258.610], ["M9", 315.765, 260.610], ["M9", 315.765, 262.610], ["M9", 315.765, 354.610], ["M9", 315.765, 356.610], ["M9", 315.765, 358.610], ["M9", 315.765, 360.610], ["M9", 315.765, 362.610], ["M9", 315.765, 364.610], ["M9", 315.765, 366.610], ["M9", 315.765, 368.610], ["M9", 315.765, 370.610], ["M9", 369.765, 84.610], ["M9", 369.765, 86.610], ["M9", 369.765, 88.610], ["M9", 369.765, 90.610], ["M9", 369.765, 92.610], ["M9", 369.765, 94.610], ["M9", 369.765, 96.610], ["M9", 369.765, 98.610], ["M9", 369.765, 100.610], ["M9", 369.765, 192.610], ["M9", 369.765, 194.610], ["M9", 369.765, 196.610], ["M9", 369.765, 198.610], ["M9", 369.765, 200.610], ["M9", 369.765, 202.610], ["M9", 369.765, 204.610], ["M9", 369.765, 206.610], ["M9", 369.765, 208.610], ["M9", 369.765, 300.610], ["M9", 369.765, 302.610], ["M9", 369.765, 304.610], ["M9", 369.765, 306.610], ["M9", 369.765, 308.610], ["M9", 369.765, 310.610], ["M9", 369.765, 312.610], ["M9", 369.765, 314.610], ["M9", 369.765, 316.610], ["M9", 369.765, 408.610], ["M9", 369.765, 410.610], ["M9", 369.765, 412.610], ["M9", 369.765, 414.610], ["M9", 369.765, 416.610], ["M9", 369.765, 418.610], ["M9", 369.765, 420.610], ["M9", 369.765, 422.610], ["M9", 369.765, 424.610], ["M9", 423.765, 30.610], ["M9", 423.765, 32.610], ["M9", 423.765, 34.610], ["M9", 423.765, 36.610], ["M9", 423.765, 38.610], ["M9", 423.765, 40.610], ["M9", 423.765, 42.610], ["M9", 423.765, 44.610], ["M9", 423.765, 46.610], ["M9", 423.765, 138.610], ["M9", 423.765, 140.610], ["M9", 423.765, 142.610], ["M9", 423.765, 144.610], ["M9", 423.765, 146.610], ["M9", 423.765, 148.610], ["M9", 423.765, 150.610], ["M9", 423.765, 152.610], ["M9", 423.765, 154.610], ["M9", 423.765, 246.610], ["M9", 423.765, 248.610], ["M9", 423.765, 250.610], ["M9", 423.765, 252.610], ["M9", 423.765, 254.610], ["M9", 423.765, 256.610], ["M9", 423.765, 258.610], ["M9", 423.765, 260.610], ["M9", 423.765, 262.610], ["M9", 423.765, 354.610], ["M9", 423.765, 356.610], ["M9", 423.765, 358.610], ["M9", 423.765, 360.610], ["M9", 423.765, 362.610], ["M9", 423.765, 364.610], ["M9", 423.765, 366.610], ["M9", 423.765, 368.610], ["M9", 423.765, 370.610], ["M9", 477.765, 84.610], ["M9", 477.765, 86.610], ["M9", 477.765, 88.610], ["M9", 477.765, 90.610], ["M9", 477.765, 92.610], ["M9", 477.765, 94.610], ["M9", 477.765, 96.610], ["M9", 477.765, 98.610], ["M9", 477.765, 100.610], ["M9", 477.765, 192.610], ["M9", 477.765, 194.610], ["M9", 477.765, 196.610], ["M9", 477.765, 198.610], ["M9", 477.765, 200.610], ["M9", 477.765, 202.610], ["M9", 477.765, 204.610], ["M9", 477.765, 206.610], ["M9", 477.765, 208.610], ["M9", 477.765, 300.610], ["M9", 477.765, 302.610], ["M9", 477.765, 304.610], ["M9", 477.765, 306.610], ["M9", 477.765, 308.610], ["M9", 477.765, 310.610], ["M9", 477.765, 312.610], ["M9", 477.765, 314.610], ["M9", 477.765, 316.610], ["M9", 477.765, 408.610], ["M9", 477.765, 410.610], ["M9", 477.765, 412.610], ["M9", 477.765, 414.610], ["M9", 477.765, 416.610], ["M9", 477.765, 418.610], ["M9", 477.765, 420.610], ["M9", 477.765, 422.610], ["M9", 477.765, 424.610], ["M9", 531.765, 30.610], ["M9", 531.765, 32.610], ["M9", 531.765, 34.610], ["M9", 531.765, 36.610], ["M9", 531.765, 38.610], ["M9", 531.765, 40.610], ["M9", 531.765, 42.610], ["M9", 531.765, 44.610], ["M9", 531.765, 46.610], ["M9", 531.765, 138.610], ["M9", 531.765, 140.610], ["M9", 531.765, 142.610], ["M9", 531.765, 144.610], ["M9", 531.765, 146.610], ["M9", 531.765, 148.610], ["M9", 531.765, 150.610], ["M9", 531.765, 152.610], ["M9", 531.765, 154.610], ["M9", 531.765, 246.610], ["M9", 531.765, 248.610], ["M9", 531.765, 250.610], ["M9", 531.765, 252.610], ["M9", 531.765, 254.610], ["M9", 531.765, 256.610], ["M9", 531.765, 258.610], ["M9", 531.765, 260.610], ["M9", 531.765, 262.610], ["M9", 531.765, 354.610], ["M9", 531.765, 356.610], ["M9", 531.765, 358.610], ["M9", 531.765, 360.610], ["M9", 531.765, 362.610], ["M9", 531.765, 364.610], ["M9", 531.765, 366.610], ["M9", 531.765, 368.610], ["M9", 531.765, 370.610], ["M9", 585.765, 84.610], ["M9", 585.765, 86.610], ["M9", 585.765, 88.610], ["M9", 585.765, 90.610], ["M9", 585.765, 92.610], ["M9", 585.765, 94.610], ["M9", 585.765, 96.610], ["M9", 585.765, 98.610], ["M9", 585.765, 100.610], ["M9", 585.765, 192.610], ["M9", 585.765, 194.610], ["M9", 585.765, 196.610], ["M9", 585.765, 198.610], ["M9", 585.765, 200.610], ["M9", 585.765, 202.610], ["M9", 585.765, 204.610], ["M9", 585.765, 206.610], ["M9", 585.765, 208.610], ["M9", 585.765, 300.610], ["M9", 585.765, 302.610], ["M9", 585.765, 304.610], ["M9", 585.765, 306.610], ["M9", 585.765, 308.610], ["M9", 585.765, 310.610], ["M9", 585.765, 312.610], ["M9", 585.765, 314.610], ["M9", 585.765, 316.610], ["M9", 585.765, 408.610], ["M9", 585.765, 410.610], ["M9", 585.765, 412.610], ["M9", 585.765, 414.610], ["M9", 585.765, 416.610], ["M9", 585.765, 418.610], ["M9", 585.765, 420.610], ["M9", 585.765, 422.610], ["M9", 585.765, 424.610], ["M9", 639.765, 30.610], ["M9", 639.765, 32.610], ["M9", 639.765, 34.610], ["M9", 639.765, 36.610], ["M9", 639.765, 38.610], ["M9", 639.765, 40.610], ["M9", 639.765, 42.610], ["M9", 639.765, 44.610], ["M9", 639.765, 46.610], ["M9", 639.765, 138.610], ["M9", 639.765, 140.610], ["M9", 639.765, 142.610], ["M9", 639.765, 144.610], ["M9", 639.765, 146.610], ["M9", 639.765, 148.610], ["M9", 639.765, 150.610], ["M9", 639.765, 152.610], ["M9", 639.765, 154.610], ["M9", 639.765, 246.610], ["M9", 639.765, 248.610], ["M9", 639.765, 250.610], ["M9", 639.765, 252.610], ["M9", 639.765, 254.610], ["M9", 639.765, 256.610], ["M9", 639.765, 258.610], ["M9", 639.765, 260.610], ["M9", 639.765, 262.610], ["M9", 639.765, 354.610], ["M9", 639.765, 356.610], ["M9", 639.765, 358.610], ["M9", 639.765, 360.610], ["M9", 639.765, 362.610], ["M9", 639.765, 364.610], ["M9", 639.765, 366.610], ["M9", 639.765, 368.610], ["M9", 639.765, 370.610]]
[[mode]]
name = "func"
sdc = ["constraints/lfs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfs_top.sdc"]

# Port budgets for 18 chains: lane chains 0 to 15 and the core chain 16 take
# the test budgets, and the APB chain 17 the APB budgets.
[[timing.port]]
name = "scan_in[17]"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[17]"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "rs_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "lfs_lane"
lef = "build/eco/top/lfs_lane.lef"
lib = { slow = "build/eco/lane/lfs_lane_SS.lib", typical = "build/eco/lane/lfs_lane_TT.lib", fast = "build/eco/lane/lfs_lane_FF.lib" }
gds = "build/eco/lane/lfs_lane.gds"
report = "build/eco/signoff_lane/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is put in by the layout: every flop is swapped for its scan twin after the
# floorplan, and the top's two chains are stitched after the first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the top's chains are added by the layout flow, after synthesis"

# The APB registers take only the two CTRL bits of a write, so the upper write data bits
# are not read.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only apb_pwdata[1:0] are register bits; the APB port keeps its full width"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_top.u_apb.busy", "u_top.u_apb.ctrl", "u_top.u_apb.done_gray", "u_top.u_apb.held", "u_top.u_apb.loaded_gray", "u_top.u_apb.mi_first_flag", "u_top.u_apb.rs_first_flag", "u_top.u_apb.tag_flag", "u_top.u_apb.zeroing"]
reason = "level flags, the CTRL bits, and the Gray-coded counters with the flag that reads them as 0 while a core reset clears them, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_top.u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset's synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_top.u_apb_reset.stage1"]
modes = ["func"]
reason = "the APB reset's synchronizer"
