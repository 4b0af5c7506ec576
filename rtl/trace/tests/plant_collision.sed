s/^\(  assign stage_read_enable  = \).*;$/\11'b1;/
s/^\(  assign back_steer        = \)\(.*\);$/\11'b0 \&\& \2;/
