# The routing stages leave set_signoff_aim in the database, and it adds its margins to every later
# timing. The hand-off models carry plain timing, as sign-off reads it, so the aim is turned off.
set_signoff_aim -off
