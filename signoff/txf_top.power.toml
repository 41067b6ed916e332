# written by scripts/bump_sites.py from build/txf_top/3_pdn.odb
# die 631.206 x 102.060 um, 18 x 3 bumps per rail on M9
[power]
sources.VDD = [
    ["M9", 11.796, 16.030],
    ["M9", 46.796, 16.030],
    ["M9", 81.796, 16.030],
    ["M9", 116.796, 16.030],
    ["M9", 151.796, 16.030],
    ["M9", 186.796, 16.030],
    ["M9", 221.796, 16.030],
    ["M9", 256.796, 16.030],
    ["M9", 291.796, 16.030],
    ["M9", 326.796, 16.030],
    ["M9", 361.796, 16.030],
    ["M9", 396.796, 16.030],
    ["M9", 431.796, 16.030],
    ["M9", 466.796, 16.030],
    ["M9", 501.796, 16.030],
    ["M9", 536.796, 16.030],
    ["M9", 571.796, 16.030],
    ["M9", 606.796, 16.030],
    ["M9", 11.796, 51.030],
    ["M9", 46.796, 51.030],
    ["M9", 81.796, 51.030],
    ["M9", 116.796, 51.030],
    ["M9", 151.796, 51.030],
    ["M9", 186.796, 51.030],
    ["M9", 221.796, 51.030],
    ["M9", 256.796, 51.030],
    ["M9", 291.796, 51.030],
    ["M9", 326.796, 51.030],
    ["M9", 361.796, 51.030],
    ["M9", 396.796, 51.030],
    ["M9", 431.796, 51.030],
    ["M9", 466.796, 51.030],
    ["M9", 501.796, 51.030],
    ["M9", 536.796, 51.030],
    ["M9", 571.796, 51.030],
    ["M9", 606.796, 51.030],
    ["M9", 11.796, 86.030],
    ["M9", 46.796, 86.030],
    ["M9", 81.796, 86.030],
    ["M9", 116.796, 86.030],
    ["M9", 151.796, 86.030],
    ["M9", 186.796, 86.030],
    ["M9", 221.796, 86.030],
    ["M9", 256.796, 86.030],
    ["M9", 291.796, 86.030],
    ["M9", 326.796, 86.030],
    ["M9", 361.796, 86.030],
    ["M9", 396.796, 86.030],
    ["M9", 431.796, 86.030],
    ["M9", 466.796, 86.030],
    ["M9", 501.796, 86.030],
    ["M9", 536.796, 86.030],
    ["M9", 571.796, 86.030],
    ["M9", 606.796, 86.030]
]
sources.VSS = [
    ["M9", 29.296, 16.030],
    ["M9", 64.296, 16.030],
    ["M9", 99.296, 16.030],
    ["M9", 134.296, 16.030],
    ["M9", 169.296, 16.030],
    ["M9", 204.296, 16.030],
    ["M9", 239.296, 16.030],
    ["M9", 274.296, 16.030],
    ["M9", 309.296, 16.030],
    ["M9", 344.296, 16.030],
    ["M9", 379.296, 16.030],
    ["M9", 414.296, 16.030],
    ["M9", 449.296, 16.030],
    ["M9", 484.296, 16.030],
    ["M9", 519.296, 16.030],
    ["M9", 554.296, 16.030],
    ["M9", 589.296, 16.030],
    ["M9", 624.296, 16.030],
    ["M9", 29.296, 51.030],
    ["M9", 64.296, 51.030],
    ["M9", 99.296, 51.030],
    ["M9", 134.296, 51.030],
    ["M9", 169.296, 51.030],
    ["M9", 204.296, 51.030],
    ["M9", 239.296, 51.030],
    ["M9", 274.296, 51.030],
    ["M9", 309.296, 51.030],
    ["M9", 344.296, 51.030],
    ["M9", 379.296, 51.030],
    ["M9", 414.296, 51.030],
    ["M9", 449.296, 51.030],
    ["M9", 484.296, 51.030],
    ["M9", 519.296, 51.030],
    ["M9", 554.296, 51.030],
    ["M9", 589.296, 51.030],
    ["M9", 624.296, 51.030],
    ["M9", 29.296, 86.030],
    ["M9", 64.296, 86.030],
    ["M9", 99.296, 86.030],
    ["M9", 134.296, 86.030],
    ["M9", 169.296, 86.030],
    ["M9", 204.296, 86.030],
    ["M9", 239.296, 86.030],
    ["M9", 274.296, 86.030],
    ["M9", 309.296, 86.030],
    ["M9", 344.296, 86.030],
    ["M9", 379.296, 86.030],
    ["M9", 414.296, 86.030],
    ["M9", 449.296, 86.030],
    ["M9", 484.296, 86.030],
    ["M9", 519.296, 86.030],
    ["M9", 554.296, 86.030],
    ["M9", 589.296, 86.030],
    ["M9", 624.296, 86.030]
]
