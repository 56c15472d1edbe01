eco1.patch