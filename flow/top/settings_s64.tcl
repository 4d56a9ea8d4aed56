# Settings of the 64-service top (icefall_ssm_s64) where they differ from
# the 128-service top. The die, slices, keep-out, strip and regions follow
# from the slice's abstract by the same rules.

# Spare cells
# The top region is about 40% smaller than at 128 services, so at the same
# density it takes four islands, on a 2 by 2 grid given as fractions of the
# region. The west strip keeps one island for each pair of client ports.
unset spare(points)
set spare(region_points) {
    {0.25 0.25} {0.75 0.25}
    {0.25 0.75} {0.75 0.75}
}
