# Rows around macros

# Cut rows under the macros and their side halos
# The kit has no tap or end cells. Row ends left in a halo would carry rails
# that no strap reaches.
cut_rows -halo_width_x 10 -halo_width_y 10
