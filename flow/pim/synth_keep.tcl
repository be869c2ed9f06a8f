# registers kept apart
# synthesis merges registers with equal inputs. The read-address and read-enable registers
# of the two banks of a stream hold the same tributary bits, and one merged flop would then
# drive eight macro pins in two channels across a row of macros. The request tributary
# copies exist to split the loop's load from the selects and the read address
foreach register {store_b_addr store_b_read select_trib address_trib loop_trib} {
  setattr -set keep 1 "pim_rdctl*/c:\$driver\$$register*"
}
select -list {pim_rdctl*/a:keep}
