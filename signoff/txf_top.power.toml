# written by scripts/bump_sites.py from build/txf_top/3_pdn.odb
# die 765.990 x 108.000 um, 22 x 4 bumps per rail on M9
[power]
sources.VDD = [
    ["M9", 4.796, 1.500],
    ["M9", 39.796, 1.500],
    ["M9", 74.796, 1.500],
    ["M9", 109.796, 1.500],
    ["M9", 144.796, 1.500],
    ["M9", 179.796, 1.500],
    ["M9", 214.796, 1.500],
    ["M9", 249.796, 1.500],
    ["M9", 284.796, 1.500],
    ["M9", 319.796, 1.500],
    ["M9", 354.796, 1.500],
    ["M9", 389.796, 1.500],
    ["M9", 424.796, 1.500],
    ["M9", 459.796, 1.500],
    ["M9", 494.796, 1.500],
    ["M9", 529.796, 1.500],
    ["M9", 564.796, 1.500],
    ["M9", 599.796, 1.500],
    ["M9", 634.796, 1.500],
    ["M9", 669.796, 1.500],
    ["M9", 704.796, 1.500],
    ["M9", 739.796, 1.500],
    ["M9", 4.796, 36.500],
    ["M9", 39.796, 36.500],
    ["M9", 74.796, 36.500],
    ["M9", 109.796, 36.500],
    ["M9", 144.796, 36.500],
    ["M9", 179.796, 36.500],
    ["M9", 214.796, 36.500],
    ["M9", 249.796, 36.500],
    ["M9", 284.796, 36.500],
    ["M9", 319.796, 36.500],
    ["M9", 354.796, 36.500],
    ["M9", 389.796, 36.500],
    ["M9", 424.796, 36.500],
    ["M9", 459.796, 36.500],
    ["M9", 494.796, 36.500],
    ["M9", 529.796, 36.500],
    ["M9", 564.796, 36.500],
    ["M9", 599.796, 36.500],
    ["M9", 634.796, 36.500],
    ["M9", 669.796, 36.500],
    ["M9", 704.796, 36.500],
    ["M9", 739.796, 36.500],
    ["M9", 4.796, 71.500],
    ["M9", 39.796, 71.500],
    ["M9", 74.796, 71.500],
    ["M9", 109.796, 71.500],
    ["M9", 144.796, 71.500],
    ["M9", 179.796, 71.500],
    ["M9", 214.796, 71.500],
    ["M9", 249.796, 71.500],
    ["M9", 284.796, 71.500],
    ["M9", 319.796, 71.500],
    ["M9", 354.796, 71.500],
    ["M9", 389.796, 71.500],
    ["M9", 424.796, 71.500],
    ["M9", 459.796, 71.500],
    ["M9", 494.796, 71.500],
    ["M9", 529.796, 71.500],
    ["M9", 564.796, 71.500],
    ["M9", 599.796, 71.500],
    ["M9", 634.796, 71.500],
    ["M9", 669.796, 71.500],
    ["M9", 704.796, 71.500],
    ["M9", 739.796, 71.500],
    ["M9", 4.796, 106.500],
    ["M9", 39.796, 106.500],
    ["M9", 74.796, 106.500],
    ["M9", 109.796, 106.500],
    ["M9", 144.796, 106.500],
    ["M9", 179.796, 106.500],
    ["M9", 214.796, 106.500],
    ["M9", 249.796, 106.500],
    ["M9", 284.796, 106.500],
    ["M9", 319.796, 106.500],
    ["M9", 354.796, 106.500],
    ["M9", 389.796, 106.500],
    ["M9", 424.796, 106.500],
    ["M9", 459.796, 106.500],
    ["M9", 494.796, 106.500],
    ["M9", 529.796, 106.500],
    ["M9", 564.796, 106.500],
    ["M9", 599.796, 106.500],
    ["M9", 634.796, 106.500],
    ["M9", 669.796, 106.500],
    ["M9", 704.796, 106.500],
    ["M9", 739.796, 106.500]
]
sources.VSS = [
    ["M9", 22.296, 1.500],
    ["M9", 57.296, 1.500],
    ["M9", 92.296, 1.500],
    ["M9", 127.296, 1.500],
    ["M9", 162.296, 1.500],
    ["M9", 197.296, 1.500],
    ["M9", 232.296, 1.500],
    ["M9", 267.296, 1.500],
    ["M9", 302.296, 1.500],
    ["M9", 337.296, 1.500],
    ["M9", 372.296, 1.500],
    ["M9", 407.296, 1.500],
    ["M9", 442.296, 1.500],
    ["M9", 477.296, 1.500],
    ["M9", 512.296, 1.500],
    ["M9", 547.296, 1.500],
    ["M9", 582.296, 1.500],
    ["M9", 617.296, 1.500],
    ["M9", 652.296, 1.500],
    ["M9", 687.296, 1.500],
    ["M9", 722.296, 1.500],
    ["M9", 757.296, 1.500],
    ["M9", 22.296, 36.500],
    ["M9", 57.296, 36.500],
    ["M9", 92.296, 36.500],
    ["M9", 127.296, 36.500],
    ["M9", 162.296, 36.500],
    ["M9", 197.296, 36.500],
    ["M9", 232.296, 36.500],
    ["M9", 267.296, 36.500],
    ["M9", 302.296, 36.500],
    ["M9", 337.296, 36.500],
    ["M9", 372.296, 36.500],
    ["M9", 407.296, 36.500],
    ["M9", 442.296, 36.500],
    ["M9", 477.296, 36.500],
    ["M9", 512.296, 36.500],
    ["M9", 547.296, 36.500],
    ["M9", 582.296, 36.500],
    ["M9", 617.296, 36.500],
    ["M9", 652.296, 36.500],
    ["M9", 687.296, 36.500],
    ["M9", 722.296, 36.500],
    ["M9", 757.296, 36.500],
    ["M9", 22.296, 71.500],
    ["M9", 57.296, 71.500],
    ["M9", 92.296, 71.500],
    ["M9", 127.296, 71.500],
    ["M9", 162.296, 71.500],
    ["M9", 197.296, 71.500],
    ["M9", 232.296, 71.500],
    ["M9", 267.296, 71.500],
    ["M9", 302.296, 71.500],
    ["M9", 337.296, 71.500],
    ["M9", 372.296, 71.500],
    ["M9", 407.296, 71.500],
    ["M9", 442.296, 71.500],
    ["M9", 477.296, 71.500],
    ["M9", 512.296, 71.500],
    ["M9", 547.296, 71.500],
    ["M9", 582.296, 71.500],
    ["M9", 617.296, 71.500],
    ["M9", 652.296, 71.500],
    ["M9", 687.296, 71.500],
    ["M9", 722.296, 71.500],
    ["M9", 757.296, 71.500],
    ["M9", 22.296, 106.500],
    ["M9", 57.296, 106.500],
    ["M9", 92.296, 106.500],
    ["M9", 127.296, 106.500],
    ["M9", 162.296, 106.500],
    ["M9", 197.296, 106.500],
    ["M9", 232.296, 106.500],
    ["M9", 267.296, 106.500],
    ["M9", 302.296, 106.500],
    ["M9", 337.296, 106.500],
    ["M9", 372.296, 106.500],
    ["M9", 407.296, 106.500],
    ["M9", 442.296, 106.500],
    ["M9", 477.296, 106.500],
    ["M9", 512.296, 106.500],
    ["M9", 547.296, 106.500],
    ["M9", 582.296, 106.500],
    ["M9", 617.296, 106.500],
    ["M9", 652.296, 106.500],
    ["M9", 687.296, 106.500],
    ["M9", 722.296, 106.500],
    ["M9", 757.296, 106.500]
]
