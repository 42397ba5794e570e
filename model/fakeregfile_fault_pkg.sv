package fakeregfile_fault_pkg;

  // instances number themselves at time 0; +mbist_fault=N plants a stuck bit in instance N
  int instances = 0;

  // hierarchical name of the instance that holds the planted fault
  string planted = "";

  // records the instance and gives the row whose bit 0 sticks at 0
  function automatic int plant(string name);
    planted = name;
    return 5;
  endfunction

  function automatic int claim_index();
    int index;
    index = instances;
    instances = instances + 1;
    return index;
  endfunction

endpackage
